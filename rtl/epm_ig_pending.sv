// Ingress pending buffer: operations in arrival order, the oldest at entry 0
module epm_ig_pending
  import epm_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             push,
  input  logic [OP_W-1:0]                  push_op,
  input  logic [BC_ADDR_W-1:0]             push_addr,
  input  logic [BC_DATA_W-1:0]             push_data,
  input  logic                             pop,
  output logic                             head_valid,
  output logic [OP_W-1:0]                  head_op,
  output logic [BC_ADDR_W-1:0]             head_addr,
  output logic [BC_DATA_W-1:0]             head_data,
  output logic [PENDING_DEPTH-1:0]         install_valid,
  output logic [PENDING_DEPTH*KEY_W-1:0]   install_keys
);

  localparam int COUNT_W = $clog2(PENDING_DEPTH + 1);

  logic [COUNT_W-1:0]       count;
  logic [COUNT_W-1:0]       write_position;
  logic [PENDING_DEPTH-1:0] valid;
  logic [OP_W-1:0]          op   [PENDING_DEPTH];
  logic [BC_ADDR_W-1:0]     addr [PENDING_DEPTH];
  logic [BC_DATA_W-1:0]     data [PENDING_DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
    end
  end

  // shift on pop, write behind the last entry
  assign write_position = pop ? count - 1'b1 : count;

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      if (push && write_position == COUNT_W'(i)) begin
        op[i] <= push_op;
        addr[i] <= push_addr;
        data[i] <= push_data;
      end else if (pop && i < PENDING_DEPTH - 1) begin
        op[i] <= op[i+1];
        addr[i] <= addr[i+1];
        data[i] <= data[i+1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      valid[i] = count > COUNT_W'(i);
    end
  end

  assign head_valid = valid[0];
  assign head_op = op[0];
  assign head_addr = addr[0];
  assign head_data = data[0];

  // installs waiting or in progress, for the learn queue's duplicate check
  always_comb begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      install_valid[i] = valid[i] & (op[i] == OP_INSTALL);
      install_keys[KEY_W*i +: KEY_W] = data[i][KEY_W-1:0];
    end
  end

endmodule
