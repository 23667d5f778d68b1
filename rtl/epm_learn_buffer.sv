// Learn buffer of one slice, LEARN_CREDITS requests. A request leaves when it is taken, oldest
// first, or when an answer from the same slice carries its key, and either way its credit goes back
// to the slice on crd_lrn, one pulse a cycle. Requests stay in their slots, and an age matrix keeps
// their order.
module epm_learn_buffer
  import epm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  input  logic             push,
  input  logic [KEY_W-1:0] push_key,

  output logic             head_valid,
  output logic [KEY_W-1:0] head_key,
  input  logic             take,

  input  logic             remove,
  input  logic [KEY_W-1:0] remove_key,

  output logic             crd_lrn
);

  localparam int COUNT_W = $clog2(LEARN_CREDITS + 1) + 1;

  logic [LEARN_CREDITS-1:0] valid;
  logic [KEY_W-1:0]         key [LEARN_CREDITS];

  // older[i][j]: slot i was filled before slot j
  logic [LEARN_CREDITS-1:0] older [LEARN_CREDITS];

  // oldest valid slot
  logic [LEARN_CREDITS-1:0] head;

  always_comb begin
    for (int i = 0; i < LEARN_CREDITS; i++) begin
      head[i] = valid[i];
      for (int j = 0; j < LEARN_CREDITS; j++) begin
        if (j != i && valid[j] && !older[i][j]) begin
          head[i] = 1'b0;
        end
      end
    end
  end

  assign head_valid = valid != '0;

  always_comb begin
    head_key = '0;
    for (int i = 0; i < LEARN_CREDITS; i++) begin
      if (head[i]) begin
        head_key = head_key | key[i];
      end
    end
  end

  // slots that leave
  logic [LEARN_CREDITS-1:0] leave;
  logic [COUNT_W-1:0]       returned;

  always_comb begin
    returned = '0;
    for (int i = 0; i < LEARN_CREDITS; i++) begin
      leave[i] = valid[i] && ((take && head[i]) || (remove && key[i] == remove_key));
      returned = returned + COUNT_W'(leave[i]);
    end
  end

  // lowest free slot for a new request
  logic [LEARN_CREDITS-1:0] free_slots;
  logic [LEARN_CREDITS-1:0] fill;

  assign free_slots = ~valid;
  assign fill = push ? (free_slots & (~free_slots + 1'b1)) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~leave) | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LEARN_CREDITS; i++) begin
      if (fill[i]) begin
        key[i] <= push_key;
        for (int j = 0; j < LEARN_CREDITS; j++) begin
          older[i][j] <= 1'b0;
          older[j][i] <= 1'b1;
        end
      end
    end
  end

  // credits owed to the slice, counted a cycle after the key compare
  logic [COUNT_W-1:0] returned_q;
  logic [COUNT_W-1:0] owed;
  logic [COUNT_W-1:0] owed_total;

  assign owed_total = owed + returned_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned_q <= '0;
      owed <= '0;
      crd_lrn <= 1'b0;
    end else begin
      returned_q <= returned;
      crd_lrn <= owed_total != '0;
      owed <= owed_total - COUNT_W'(owed_total != '0);
    end
  end

endmodule
