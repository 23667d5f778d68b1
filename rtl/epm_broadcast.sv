// Broadcast to the slices, one operation a cycle. An operation leaves when every slice that it
// addresses holds a credit of its kind. The learn unit and the command unit take turns when both
// can go. The credit pulses and the operation are registered at the top's side of the long wires.
module epm_broadcast
  import epm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  learn_valid,
  input  logic [OP_W-1:0]       learn_op,
  input  logic [BC_ADDR_W-1:0]  learn_addr,
  input  logic [BC_DATA_W-1:0]  learn_data,
  input  logic [SLICES-1:0]     learn_target,
  output logic                  learn_accept,

  input  logic                  command_valid,
  input  logic [OP_W-1:0]       command_op,
  input  logic [BC_ADDR_W-1:0]  command_addr,
  input  logic [BC_DATA_W-1:0]  command_data,
  input  logic [SLICES-1:0]     command_target,
  output logic                  command_accept,

  output logic [SLICES-1:0]     bc_valid,
  output logic [OP_W-1:0]       bc_op,
  output logic [BC_ADDR_W-1:0]  bc_addr,
  output logic [BC_DATA_W-1:0]  bc_data,

  input  logic [SLICES-1:0]     crd_ig,
  input  logic [SLICES-1:0]     crd_eg,

  output logic [SLICES-1:0]     ingress_hint,
  output logic [SLICES-1:0]     egress_hint,
  output logic                  ready
);

  localparam int CREDIT_W = $clog2(PENDING_DEPTH + 1);

  // credit pulse registers
  logic [SLICES-1:0] ingress_returned;
  logic [SLICES-1:0] egress_returned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_returned <= '0;
      egress_returned <= '0;
    end else begin
      ingress_returned <= crd_ig;
      egress_returned <= crd_eg;
    end
  end

  // credits held, per slice and kind
  logic [CREDIT_W-1:0] ingress_credits [SLICES];
  logic [CREDIT_W-1:0] egress_credits [SLICES];
  logic [SLICES-1:0]   ingress_available;
  logic [SLICES-1:0]   egress_available;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ingress_available[s] = ingress_credits[s] != '0;
      egress_available[s] = egress_credits[s] != '0;
    end
  end

  // operations that can go
  logic learn_egress;
  logic command_egress;
  logic learn_eligible;
  logic command_eligible;
  logic command_last;

  assign learn_egress = is_egress_op(learn_op);
  assign command_egress = is_egress_op(command_op);
  assign learn_eligible = learn_valid && (learn_target & ~(learn_egress ? egress_available : ingress_available)) == '0;
  assign command_eligible = command_valid && (command_target & ~(command_egress ? egress_available : ingress_available)) == '0;

  assign command_accept = command_eligible && (!learn_eligible || !command_last);
  assign learn_accept = learn_eligible && !command_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_last <= 1'b0;
    end else if (learn_accept || command_accept) begin
      command_last <= command_accept;
    end
  end

  // sent operation
  logic [SLICES-1:0] sent_target;
  logic              sent_egress;

  assign sent_target = command_accept ? command_target : (learn_accept ? learn_target : '0);
  assign sent_egress = command_accept ? command_egress : learn_egress;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= '0;
    end else begin
      bc_valid <= sent_target;
    end
  end

  always_ff @(posedge clk) begin
    if (command_accept) begin
      bc_op <= command_op;
      bc_addr <= command_addr;
      bc_data <= command_data;
    end else if (learn_accept) begin
      bc_op <= learn_op;
      bc_addr <= learn_addr;
      bc_data <= learn_data;
    end
  end

  // counters
  logic [CREDIT_W-1:0] ingress_credits_next [SLICES];
  logic [CREDIT_W-1:0] egress_credits_next [SLICES];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      ingress_credits_next[s] = ingress_credits[s] + CREDIT_W'(ingress_returned[s])
                                - CREDIT_W'(sent_target[s] && !sent_egress);
      egress_credits_next[s] = egress_credits[s] + CREDIT_W'(egress_returned[s])
                               - CREDIT_W'(sent_target[s] && sent_egress);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        ingress_credits[s] <= '0;
        egress_credits[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        ingress_credits[s] <= ingress_credits_next[s];
        egress_credits[s] <= egress_credits_next[s];
      end
    end
  end

  // Credits held after this cycle, for the learn unit to pick an operation that can go. A slow
  // slice then holds back only the operations addressed to it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ingress_hint <= '0;
      egress_hint <= '0;
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        ingress_hint[s] <= ingress_credits_next[s] != '0;
        egress_hint[s] <= egress_credits_next[s] != '0;
      end
    end
  end

  // ready once every slice has granted PENDING_DEPTH credits of each kind
  logic [CREDIT_W-1:0] ingress_granted [SLICES];
  logic [CREDIT_W-1:0] egress_granted [SLICES];
  logic [SLICES-1:0]   slice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLICES; s++) begin
        ingress_granted[s] <= '0;
        egress_granted[s] <= '0;
      end
    end else begin
      for (int s = 0; s < SLICES; s++) begin
        if (ingress_returned[s] && ingress_granted[s] != CREDIT_W'(PENDING_DEPTH)) begin
          ingress_granted[s] <= ingress_granted[s] + 1'b1;
        end
        if (egress_returned[s] && egress_granted[s] != CREDIT_W'(PENDING_DEPTH)) begin
          egress_granted[s] <= egress_granted[s] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_ready[s] = ingress_granted[s] == CREDIT_W'(PENDING_DEPTH)
                       && egress_granted[s] == CREDIT_W'(PENDING_DEPTH);
    end
  end

  assign ready = slice_ready == '1;

endmodule
