// Upstream channel: one output register fed by the answer queue, the learn queue and the sweep.
// Answers and read data come first, then learn requests while a learn credit is held, then expiring reports.
// The answer queue takes an ingress answer and an egress read in the same cycle. An ingress
// answer waits for room that no egress read still on its way could need, so neither is lost.
module epm_upstream
  import epm_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  output logic                   up_valid,
  input  logic                   up_ready,
  output logic [UP_TYPE_W-1:0]   up_type,
  output logic [UP_DATA_W-1:0]   up_data,
  input  logic                   crd_lrn,

  input  logic                   answer_valid,
  input  logic                   answer_read,
  input  logic [UP_DATA_W-1:0]   answer_data,
  output logic                   answer_room,
  input  logic                   egress_read_arrival,
  input  logic                   egress_read_valid,
  input  logic [EG_ENTRY_W-1:0]  egress_read_data,

  input  logic                   learn_valid,
  input  logic [KEY_W-1:0]       learn_key,
  output logic                   learn_pop,
  input  logic                   report_valid,
  input  logic [KEY_W-1:0]       report_key,
  input  logic [VP_W-1:0]        report_vp,
  output logic                   report_taken,

  output logic                   sent_learn_valid,
  output logic [KEY_W-1:0]       sent_learn_key
);

  localparam int QUEUE_DEPTH = 2 * PENDING_DEPTH;
  localparam int COUNT_W = $clog2(QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(LEARN_CREDITS + 1) + 1;
  localparam int OUTSTANDING_W = $clog2(PENDING_DEPTH + 1) + 1;

  // pin registers
  logic up_ready_q;
  logic crd_lrn_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready_q <= 1'b0;
      crd_lrn_q <= 1'b0;
    end else begin
      up_ready_q <= up_ready;
      crd_lrn_q <= crd_lrn;
    end
  end

  // answer queue, oldest at entry 0
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   base;
  logic                 pop;
  logic                 queue_read [QUEUE_DEPTH];
  logic [UP_DATA_W-1:0] queue_data [QUEUE_DEPTH];

  assign base = count - COUNT_W'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(egress_read_valid) + COUNT_W'(answer_valid) - COUNT_W'(pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (egress_read_valid && base == COUNT_W'(i)) begin
        queue_read[i] <= 1'b1;
        queue_data[i] <= UP_DATA_W'(egress_read_data);
      end else if (answer_valid && base + COUNT_W'(egress_read_valid) == COUNT_W'(i)) begin
        queue_read[i] <= answer_read;
        queue_data[i] <= answer_data;
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_read[i] <= queue_read[i+1];
        queue_data[i] <= queue_data[i+1];
      end
    end
  end

  // egress reads on their way
  logic [OUTSTANDING_W-1:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + OUTSTANDING_W'(egress_read_arrival) - OUTSTANDING_W'(egress_read_valid);
    end
  end

  assign answer_room = (32'(count) + 32'(outstanding)) < QUEUE_DEPTH;

  // learn credits
  logic [CREDIT_W-1:0] credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_W'(LEARN_CREDITS);
    end else begin
      credit <= credit + CREDIT_W'(crd_lrn_q) - CREDIT_W'(learn_pop);
    end
  end

  // output register
  logic load;

  assign load = ~up_valid | up_ready_q;
  assign pop = load & (count != '0);
  assign learn_pop = load & (count == '0) & learn_valid & (credit != '0);
  assign report_taken = load & (count == '0) & ~learn_pop & report_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_valid <= 1'b0;
      up_type <= '0;
    end else if (load) begin
      up_valid <= pop | learn_pop | report_taken;
      if (pop) begin
        up_type <= queue_read[0] ? UP_READ_DATA : UP_ANSWER;
      end else if (learn_pop) begin
        up_type <= UP_LEARN;
      end else begin
        up_type <= UP_EXPIRING;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (pop) begin
        up_data <= queue_data[0];
      end else if (learn_pop) begin
        up_data <= UP_DATA_W'(learn_key);
      end else begin
        up_data <= UP_DATA_W'({report_vp, report_key});
      end
    end
  end

  assign sent_learn_valid = up_valid & (up_type == UP_LEARN);
  assign sent_learn_key = up_data[KEY_W-1:0];

endmodule
