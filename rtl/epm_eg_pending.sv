// Egress pending buffer in arrival order, oldest entry at index 0
module epm_eg_pending
  import epm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [OP_W-1:0]       push_code,
  input  logic [VP_W-1:0]       push_vp,
  input  logic [EG_ENTRY_W-1:0] push_entry,
  input  logic                  pop,
  input  logic [VP_W-1:0]       compare_vp,
  output logic                  bypass_hit,
  output logic [EG_ENTRY_W-1:0] bypass_entry,
  output logic                  head_valid,
  output logic                  head_write,
  output logic                  head_read,
  output logic [VP_W-1:0]       head_vp,
  output logic [EG_ENTRY_W-1:0] head_entry
);

  typedef struct packed {
    logic                  write;
    logic                  read;
    logic [VP_W-1:0]       vp;
    logic [EG_ENTRY_W-1:0] entry;
  } slot_t;

  slot_t [PENDING_DEPTH-1:0] slots;
  slot_t [PENDING_DEPTH-1:0] moved;
  slot_t                     incoming;
  logic  [PENDING_DEPTH-1:0] valid;
  logic  [PENDING_DEPTH-1:0] kept;
  logic  [PENDING_DEPTH-1:0] fill;

  // new entry
  assign incoming.write = push_code == OP_EGRESS_WRITE;
  assign incoming.read = push_code == OP_READ_EGRESS;
  assign incoming.vp = push_vp;
  assign incoming.entry = push_entry;

  // shift on retire, fill the first free place
  assign moved = slots >> $bits(slot_t);
  assign kept = pop ? valid >> 1 : valid;
  assign fill = push ? ~kept & {kept[PENDING_DEPTH-2:0], 1'b1} : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= kept | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      if (fill[i]) begin
        slots[i] <= incoming;
      end else if (pop) begin
        slots[i] <= moved[i];
      end
    end
  end

  // binding compare, newest write wins
  always_comb begin
    bypass_hit = 1'b0;
    bypass_entry = '0;
    for (int i = 0; i < PENDING_DEPTH; i++) begin
      if (valid[i] && slots[i].write && slots[i].vp == compare_vp) begin
        bypass_hit = 1'b1;
        bypass_entry = slots[i].entry;
      end
    end
  end

  // oldest entry
  assign head_valid = valid[0];
  assign head_write = slots[0].write;
  assign head_read = slots[0].read;
  assign head_vp = slots[0].vp;
  assign head_entry = slots[0].entry;

endmodule
