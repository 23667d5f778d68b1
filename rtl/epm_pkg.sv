// Shared sizes, formats and codes of the extended-port mapper
package epm_pkg;

  // sizes
  localparam int PENDING_DEPTH = 8;
  localparam int SLICES = 8;
  localparam int LEARN_CREDITS = 2;
  localparam int INFLIGHT_ENTRIES = 8;
  localparam int FREE_LIST_DEPTH = 64;
  localparam int EVENT_DEPTH = 32;
  localparam int RECEIVE_DEPTH = 4;

  // scan chains, fixed from the first synthesis
  localparam int SLICE_SCAN_CHAINS = 12;
  localparam int TOP_CORE_SCAN_CHAINS = 20;
  localparam int TOP_FABRIC_SCAN_CHAINS = 1;
  localparam int TOP_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS + SLICES * SLICE_SCAN_CHAINS;

  // field widths
  localparam int LAG_W = 7;
  localparam int GRP_W = 2;
  localparam int ECID_W = 20;
  localparam int KEY_W = LAG_W + GRP_W + ECID_W;
  localparam int VP_W = 12;
  localparam int PORT_W = 6;
  localparam int TAG_W = 8;
  localparam int INDEX_W = 8;
  localparam int ENTRY_W = 42;
  localparam int WORD_W = 128;
  localparam int EG_ENTRY_W = 32;
  localparam int AGE_W = 2;
  localparam int OP_W = 4;
  localparam int BC_ADDR_W = 12;
  localparam int BC_DATA_W = 42;
  localparam int UP_TYPE_W = 3;
  localparam int UP_DATA_W = 42;
  localparam int INFLIGHT_W = 3;

  // age codes
  localparam logic [AGE_W-1:0] AGE_FREE = 2'd0;
  localparam logic [AGE_W-1:0] AGE_FRESH = 2'd1;
  localparam logic [AGE_W-1:0] AGE_OLD = 2'd2;
  localparam logic [AGE_W-1:0] AGE_EXPIRING = 2'd3;

  // broadcast operations, ingress kind
  localparam logic [OP_W-1:0] OP_QUERY = 4'h0;
  localparam logic [OP_W-1:0] OP_INSTALL = 4'h1;
  localparam logic [OP_W-1:0] OP_DELETE = 4'h2;
  localparam logic [OP_W-1:0] OP_DELETE_IF_IDLE = 4'h3;
  localparam logic [OP_W-1:0] OP_SET_OLD = 4'h4;
  localparam logic [OP_W-1:0] OP_READ_INGRESS = 4'h5;
  localparam logic [OP_W-1:0] OP_READ_AGE = 4'h6;
  localparam logic [OP_W-1:0] OP_SET_PORT_LAG = 4'h7;
  localparam logic [OP_W-1:0] OP_SET_SWEEP = 4'h8;
  localparam logic [OP_W-1:0] OP_READ_COUNTER = 4'h9;

  // broadcast operations, egress kind
  localparam logic [OP_W-1:0] OP_EGRESS_WRITE = 4'hC;
  localparam logic [OP_W-1:0] OP_READ_EGRESS = 4'hD;

  // upstream message types
  localparam logic [UP_TYPE_W-1:0] UP_LEARN = 3'd0;
  localparam logic [UP_TYPE_W-1:0] UP_ANSWER = 3'd1;
  localparam logic [UP_TYPE_W-1:0] UP_EXPIRING = 3'd2;
  localparam logic [UP_TYPE_W-1:0] UP_READ_DATA = 3'd3;

  // answer status codes
  localparam logic [2:0] ST_ABSENT = 3'd0;
  localparam logic [2:0] ST_FOUND = 3'd1;
  localparam logic [2:0] ST_DONE = 3'd2;
  localparam logic [2:0] ST_PRESENT = 3'd3;
  localparam logic [2:0] ST_FAILED = 3'd4;
  localparam logic [2:0] ST_KEPT = 3'd5;

  // event types
  localparam logic [2:0] EV_LEARNED = 3'd1;
  localparam logic [2:0] EV_AGED_OUT = 3'd2;
  localparam logic [2:0] EV_INSTALL_FAILED = 3'd3;
  localparam logic [2:0] EV_WRONG_LAG = 3'd4;

  function automatic logic is_egress_op(input logic [OP_W-1:0] op);
    return op[3:2] == 2'b11;
  endfunction

  // bank 0 index: byte fold of the key
  function automatic logic [INDEX_W-1:0] hash0(input logic [KEY_W-1:0] key);
    return key[7:0] ^ key[15:8] ^ key[23:16] ^ {3'b000, key[28:24]};
  endfunction

  // bank 1 index: CRC-8, polynomial x^8+x^2+x+1, zero start, key sent from bit 28 down
  function automatic logic [INDEX_W-1:0] hash1(input logic [KEY_W-1:0] key);
    logic [INDEX_W-1:0] crc;
    logic feedback;
    crc = '0;
    for (int i = KEY_W - 1; i >= 0; i--) begin
      feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0};
      if (feedback) crc = crc ^ 8'h07;
    end
    return crc;
  endfunction

endpackage
