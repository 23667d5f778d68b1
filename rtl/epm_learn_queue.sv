// Learn queue: distinct missed keys in arrival order, the oldest at entry 0.
// A miss is dropped when its key is already queued, waits in the upstream output register,
// or belongs to a pending install, including one arriving in the same cycle.
// An arriving install removes the queued request with its key, and the queue closes up.
module epm_learn_queue
  import epm_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           offer,
  input  logic [KEY_W-1:0]               offer_key,
  input  logic [PENDING_DEPTH-1:0]       install_valid,
  input  logic [PENDING_DEPTH*KEY_W-1:0] install_keys,
  input  logic                           arrival_valid,
  input  logic [KEY_W-1:0]               arrival_key,
  input  logic                           sent_valid,
  input  logic [KEY_W-1:0]               sent_key,
  input  logic                           pop,
  output logic                           head_valid,
  output logic [KEY_W-1:0]               head_key,
  output logic                           drop
);

  localparam int COUNT_W = $clog2(PENDING_DEPTH + 1);

  logic [PENDING_DEPTH-1:0] valid;
  logic [KEY_W-1:0]         key [PENDING_DEPTH];

  // duplicate check
  logic duplicate;

  always_comb begin
    duplicate = (arrival_valid & (arrival_key == offer_key)) | (sent_valid & (sent_key == offer_key));
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      duplicate = duplicate | (valid[i] & (key[i] == offer_key));
      duplicate = duplicate | (install_valid[i] & (install_keys[KEY_W*i +: KEY_W] == offer_key));
    end
  end

  // entries kept after the pop and the removal
  logic [PENDING_DEPTH-1:0] keep;
  logic [COUNT_W-1:0]       kept;
  logic                     push;
  logic [PENDING_DEPTH-1:0] next_valid;
  logic [KEY_W-1:0]         next_key [PENDING_DEPTH];

  always_comb begin
    kept = '0;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      keep[i] = valid[i] & ~(pop & (i == 0)) & ~(arrival_valid & (key[i] == arrival_key));
      kept = kept + COUNT_W'(keep[i]);
    end
  end

  assign push = offer & ~duplicate & (kept != COUNT_W'(PENDING_DEPTH));
  assign drop = offer & ~duplicate & (kept == COUNT_W'(PENDING_DEPTH));

  always_comb begin
    int position;
    position = 0;
    next_valid = '0;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      next_key[i] = key[i];
    end
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      if (keep[i]) begin
        for (int j = 0; j < PENDING_DEPTH; j++) begin
          if (j == position) begin
            next_valid[j] = 1'b1;
            next_key[j] = key[i];
          end
        end
        position = position + 1;
      end
    end
    for (int j = 0; j < PENDING_DEPTH; j++) begin
      if (push && j == position) begin
        next_valid[j] = 1'b1;
        next_key[j] = offer_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      key[i] <= next_key[i];
    end
  end

  assign head_valid = valid[0];
  assign head_key = key[0];

endmodule
