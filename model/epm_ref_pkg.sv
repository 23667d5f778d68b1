// Reference model of the extended-port mapper, for the testbench's expected results
package epm_ref_pkg;

  import epm_pkg::SLICES;
  import epm_pkg::KEY_W;
  import epm_pkg::VP_W;
  import epm_pkg::ENTRY_W;
  import epm_pkg::EG_ENTRY_W;
  import epm_pkg::AGE_FREE;
  import epm_pkg::AGE_FRESH;
  import epm_pkg::AGE_OLD;
  import epm_pkg::AGE_EXPIRING;
  import epm_pkg::ST_ABSENT;
  import epm_pkg::ST_DONE;
  import epm_pkg::ST_PRESENT;
  import epm_pkg::ST_FAILED;

  // register map
  localparam logic [15:0] REG_ID = 16'h000;
  localparam logic [15:0] REG_CONTROL = 16'h004;
  localparam logic [15:0] REG_STATUS = 16'h008;
  localparam logic [15:0] REG_FREE_PUSH = 16'h00C;
  localparam logic [15:0] REG_FREE_COUNT = 16'h010;
  localparam logic [15:0] REG_EVENT_COUNT = 16'h014;
  localparam logic [15:0] REG_EVENT_HEAD0 = 16'h018;
  localparam logic [15:0] REG_EVENT_HEAD1 = 16'h01C;
  localparam logic [15:0] REG_EVENT_POP = 16'h020;
  localparam logic [15:0] REG_COMMAND = 16'h024;
  localparam logic [15:0] REG_COMMAND_ARG0 = 16'h028;
  localparam logic [15:0] REG_COMMAND_ARG1 = 16'h02C;
  localparam logic [15:0] REG_COMMAND_STATUS = 16'h030;
  localparam logic [15:0] REG_COMMAND_DATA0 = 16'h034;
  localparam logic [15:0] REG_COMMAND_DATA1 = 16'h038;
  localparam logic [15:0] REG_COUNT_DUPLICATE = 16'h040;
  localparam logic [15:0] REG_COUNT_NO_VP = 16'h044;
  localparam logic [15:0] REG_COUNT_WRONG_LAG = 16'h048;
  localparam logic [15:0] REG_COUNT_REPORT_DROP = 16'h04C;
  localparam logic [15:0] REG_COUNT_EVENT_DROP = 16'h050;
  localparam logic [15:0] REG_COUNT_LEARNED = 16'h054;
  localparam logic [15:0] REG_LAG_MASK = 16'h400;

  localparam logic [31:0] ID_VALUE = 32'h4550_4D01;
  localparam logic [15:0] TPID = 16'h893F;

  // STATUS bits
  localparam int STATUS_READY = 0;
  localparam int STATUS_COMMAND_BUSY = 1;
  localparam int STATUS_EVENTS = 2;
  localparam int STATUS_FREE_EMPTY = 3;
  localparam int STATUS_FREE_FULL = 4;
  localparam int STATUS_CORE_IN_RESET = 5;

  // command results
  localparam int RESULT_DONE = 0;
  localparam int RESULT_KEY_BUSY = 1;
  localparam int RESULT_FAILED = 2;
  localparam int RESULT_ABSENT = 3;
  localparam int RESULT_BAD_OPERATION = 7;

  // slice counters
  localparam int COUNTER_QUEUE_DROP = 0;
  localparam int COUNTER_LEARN_SENT = 1;
  localparam int COUNTER_EXPIRING_SENT = 2;
  localparam int COUNTER_HITS = 3;

  // ingress latency 7 and egress latency 6, counted from the accepting edge
  localparam int INGRESS_LATENCY = 7;
  localparam int EGRESS_LATENCY = 6;

  // lookup results held by the bench: a VP, a miss, or any VP not yet known
  localparam int MISS = -1;
  localparam int ANY_VP = -2;

  typedef logic [KEY_W-1:0] key_t;

  function automatic key_t make_key(input logic [6:0] lag, input logic [1:0] grp, input logic [19:0] ecid);
    return {lag, grp, ecid};
  endfunction

  function automatic logic [6:0] key_lag(input key_t key);
    return key[28:22];
  endfunction

  function automatic logic [1:0] key_grp(input key_t key);
    return key[21:20];
  endfunction

  function automatic logic [19:0] key_ecid(input key_t key);
    return key[19:0];
  endfunction

  // bank 0: byte fold
  function automatic logic [7:0] bucket_index0(input key_t key);
    logic [31:0] wide;
    wide = {3'b000, key};
    return wide[7:0] ^ wide[15:8] ^ wide[23:16] ^ wide[31:24];
  endfunction

  // bank 1: remainder of key * x^8 divided by x^8 + x^2 + x + 1
  function automatic logic [7:0] bucket_index1(input key_t key);
    logic [KEY_W+7:0] remainder;
    remainder = {key, 8'h00};
    for (int bit_index = KEY_W + 7; bit_index >= 8; bit_index--) begin
      if (remainder[bit_index]) remainder[bit_index -: 9] = remainder[bit_index -: 9] ^ 9'h107;
    end
    return remainder[7:0];
  endfunction

  function automatic logic [ENTRY_W-1:0] ingress_entry(input key_t key, input logic [VP_W-1:0] vp);
    return {1'b1, key, vp};
  endfunction

  function automatic logic [EG_ENTRY_W-1:0] egress_entry(input key_t key);
    return {1'b1, key, 2'b00};
  endfunction

  function automatic logic [63:0] etag(input logic [EG_ENTRY_W-1:0] entry, input logic [19:0] source_ecid,
                                       input logic [2:0] pcp, input logic dei);
    logic [1:0] grp;
    logic [19:0] ecid;
    if (!entry[31]) return 64'd0;
    grp = entry[23:22];
    ecid = entry[21:2];
    return {TPID, pcp, dei, source_ecid[11:0], 2'b00, grp, ecid[11:0], source_ecid[19:12], ecid[19:12]};
  endfunction

  function automatic logic [6:0] egress_lag(input logic [EG_ENTRY_W-1:0] entry);
    return entry[31] ? entry[30:24] : 7'd0;
  endfunction

  // READ_INGRESS and READ_AGE addresses
  function automatic logic [11:0] ingress_address(input int bank, input int index, input int slot);
    logic [11:0] address;
    address = '0;
    address[7:0] = index[7:0];
    address[8] = bank[0];
    address[10:9] = slot[1:0];
    return address;
  endfunction

  function automatic int age_word(input int bank, input int index);
    return bank * 32 + index / 8;
  endfunction

  function automatic int age_bit(input int index, input int slot);
    return 8 * (index % 8) + 2 * slot;
  endfunction

  function automatic logic [1:0] age_step(input logic [1:0] age);
    case (age)
      AGE_FRESH: return AGE_OLD;
      AGE_OLD: return AGE_EXPIRING;
      default: return age;
    endcase
  endfunction

  // top's aging decision over the copies of one LAG: conditional delete when no copy found is fresh
  function automatic bit aging_deletes(input logic [1:0] ages [SLICES], input logic [SLICES-1:0] found);
    if (found == '0) return 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (found[slice] && ages[slice] != AGE_OLD && ages[slice] != AGE_EXPIRING) return 1'b0;
    end
    return 1'b1;
  endfunction

  // event head registers
  typedef struct {
    bit valid;
    int kind;
    bit bound;
    int slice;
    int vp;
    key_t key;
  } event_t;

  function automatic event_t decode_event(input logic [31:0] head0, input logic [31:0] head1);
    event_t decoded;
    decoded.valid = head0[31];
    decoded.kind = int'(head0[30:28]);
    decoded.bound = head0[27];
    decoded.slice = int'(head0[26:24]);
    decoded.vp = int'(head0[11:0]);
    decoded.key = head1[28:0];
    return decoded;
  endfunction

  // Ingress tables of one slice: slots of both banks, with the placement rule
  class ingress_table;

    bit valid [2][256][3];
    key_t keys [2][256][3];
    int vps [2][256][3];

    // Ages follow installs, deletes and sweep steps. No hit is tracked, so they are exact only for
    // copies that no lookup has hit.
    logic [1:0] ages [2][256][3];

    function void clear();
      for (int bank = 0; bank < 2; bank++) begin
        for (int index = 0; index < 256; index++) begin
          for (int slot = 0; slot < 3; slot++) begin
            valid[bank][index][slot] = 0;
            keys[bank][index][slot] = '0;
            vps[bank][index][slot] = 0;
            ages[bank][index][slot] = AGE_FREE;
          end
        end
      end
    endfunction

    function int bucket(input key_t key, input int bank);
      return bank == 0 ? int'(bucket_index0(key)) : int'(bucket_index1(key));
    endfunction

    function int used(input int bank, input int index);
      int count;
      count = 0;
      for (int slot = 0; slot < 3; slot++) count += valid[bank][index][slot];
      return count;
    endfunction

    // bank of the key, or -1
    function int find(input key_t key, output int vp);
      vp = MISS;
      for (int bank = 0; bank < 2; bank++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (valid[bank][bucket(key, bank)][slot] && keys[bank][bucket(key, bank)][slot] == key) begin
            vp = vps[bank][bucket(key, bank)][slot];
            return bank;
          end
        end
      end
      return -1;
    endfunction

    // bank, bucket and slot
    function int locate(input key_t key, output int index, output int slot);
      for (int bank = 0; bank < 2; bank++) begin
        index = bucket(key, bank);
        for (slot = 0; slot < 3; slot++) begin
          if (valid[bank][index][slot] && keys[bank][index][slot] == key) return bank;
        end
      end
      index = 0;
      slot = 0;
      return -1;
    endfunction

    // Held slots must read nonzero, and free slots and slot 3 zero.
    function bit age_half_matches(input int word, input int half, input logic [31:0] ages);
      int bank;
      int index;
      bank = word / 32;
      for (int position = 0; position < 4; position++) begin
        index = (word % 32) * 8 + half * 4 + position;
        for (int slot = 0; slot < 4; slot++) begin
          if (slot < 3 && valid[bank][index][slot]) begin
            if (ages[8 * position + 2 * slot +: 2] == AGE_FREE) return 0;
          end else if (ages[8 * position + 2 * slot +: 2] != AGE_FREE) begin
            return 0;
          end
        end
      end
      return 1;
    endfunction

    // every code of a half word
    function bit age_half_equals(input int word, input int half, input logic [31:0] read_ages);
      int bank;
      int index;
      bank = word / 32;
      for (int position = 0; position < 4; position++) begin
        index = (word % 32) * 8 + half * 4 + position;
        if (read_ages[8 * position + 6 +: 2] != AGE_FREE) return 0;
        for (int slot = 0; slot < 3; slot++) begin
          if (read_ages[8 * position + 2 * slot +: 2] != ages[bank][index][slot]) return 0;
        end
      end
      return 1;
    endfunction

    // one sweep step of a word; the count of copies reported
    function int sweep_word(input int word);
      int bank;
      int index;
      int reports;
      bank = word / 32;
      reports = 0;
      for (int position = 0; position < 8; position++) begin
        index = (word % 32) * 8 + position;
        for (int slot = 0; slot < 3; slot++) begin
          if (valid[bank][index][slot]) begin
            ages[bank][index][slot] = age_step(ages[bank][index][slot]);
            if (ages[bank][index][slot] == AGE_EXPIRING) reports++;
          end
        end
      end
      return reports;
    endfunction

    // answer status; bank is where the key stands afterwards
    function logic [2:0] install(input key_t key, input int vp, output int bank);
      int held_vp;
      int used0;
      int used1;
      int index;
      bank = find(key, held_vp);
      if (bank >= 0) return ST_PRESENT;
      used0 = used(0, bucket(key, 0));
      used1 = used(1, bucket(key, 1));
      if (used0 == 3 && used1 == 3) return ST_FAILED;
      bank = used1 < used0 ? 1 : 0;
      index = bucket(key, bank);
      for (int slot = 0; slot < 3; slot++) begin
        if (!valid[bank][index][slot]) begin
          valid[bank][index][slot] = 1;
          keys[bank][index][slot] = key;
          vps[bank][index][slot] = vp;
          ages[bank][index][slot] = AGE_FRESH;
          return ST_DONE;
        end
      end
      return ST_FAILED;
    endfunction

    function logic [2:0] delete(input key_t key);
      for (int bank = 0; bank < 2; bank++) begin
        for (int slot = 0; slot < 3; slot++) begin
          if (valid[bank][bucket(key, bank)][slot] && keys[bank][bucket(key, bank)][slot] == key) begin
            valid[bank][bucket(key, bank)][slot] = 0;
            ages[bank][bucket(key, bank)][slot] = AGE_FREE;
            return ST_DONE;
          end
        end
      end
      return ST_ABSENT;
    endfunction

  endclass

endpackage
