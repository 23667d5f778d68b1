// Ingress update engine: carries out the oldest pending operation, one at a time.
// A table operation reads both buckets in an idle slot, reads the age word, decides, then writes
// the age through the mask and the whole merged word in a later idle slot.
// From the decision until the entry retires, two cycles after the word write, lookups see the
// change through the active outputs.
module epm_ig_engine
  import epm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  head_valid,
  input  logic [OP_W-1:0]       head_op,
  input  logic [BC_ADDR_W-1:0]  head_addr,
  input  logic [BC_DATA_W-1:0]  head_data,
  output logic                  retire,

  output logic                  slot_request,
  output logic                  slot_write,
  output logic                  slot_direct,
  output logic [KEY_W-1:0]      slot_key,
  output logic                  slot_bank,
  output logic [INDEX_W-1:0]    slot_index,
  output logic [WORD_W-1:0]     slot_word,
  input  logic                  slot_grant,

  input  logic                  read_done,
  input  logic [WORD_W-1:0]     read_word0,
  input  logic [WORD_W-1:0]     read_word1,
  input  logic [INDEX_W-1:0]    read_index0,
  input  logic [INDEX_W-1:0]    read_index1,
  input  logic [5:0]            key_match,

  input  logic                  hit_valid,
  input  logic                  hit_bank,
  input  logic [INDEX_W-1:0]    hit_index,
  input  logic [1:0]            hit_slot,

  output logic                  active_bank,
  output logic [INDEX_W-1:0]    active_index,
  output logic [1:0]            active_slot,
  output logic [KEY_W-1:0]      active_key,
  output logic [VP_W-1:0]       active_vp,
  output logic                  place_effective,
  output logic                  remove_effective,

  output logic                  age_read,
  output logic [5:0]            age_read_address,
  input  logic [63:0]           age_read_data,
  output logic                  age_write_request,
  output logic [5:0]            age_write_address,
  output logic [4:0]            age_write_position,
  output logic [AGE_W-1:0]      age_write_value,
  input  logic                  age_write_grant,

  output logic                  table_write,
  output logic [PORT_W-1:0]     table_write_port,
  output logic [LAG_W:0]        table_write_value,
  output logic                  sweep_write,
  output logic [15:0]           sweep_interval,
  output logic [1:0]            counter_select,
  input  logic [31:0]           counter_value,

  output logic                  answer_valid,
  output logic                  answer_read,
  output logic [UP_DATA_W-1:0]  answer_data,
  input  logic                  answer_room
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_SLOT_READ,
    S_SLOT_WAIT,
    S_AGE_READ,
    S_AGE_DATA,
    S_DECIDE,
    S_AGE_WRITE,
    S_WORD_WRITE,
    S_WORD_WAIT,
    S_RETIRE
  } state_t;

  state_t state;

  logic [KEY_W-1:0] op_key;
  logic [VP_W-1:0]  op_vp;
  logic [TAG_W-1:0] op_tag;

  assign op_key = head_data[KEY_W-1:0];
  assign op_vp = head_data[KEY_W +: VP_W];
  assign op_tag = head_addr[TAG_W-1:0];

  // read result
  logic               found;
  logic               has_space;
  logic               target_bank;
  logic [INDEX_W-1:0] target_index;
  logic [1:0]         target_slot;
  logic [WORD_W-1:0]  word;
  logic [AGE_W-1:0]   age_value;
  logic               target_hit;
  logic               word_pending;
  logic               wait_done;
  logic               placed;
  logic               removed;

  logic [1:0]         fill0;
  logic [1:0]         fill1;
  logic               fill_bank;
  logic [1:0]         free_slot;
  logic               next_found;
  logic               next_bank;
  logic [1:0]         next_slot;
  logic [WORD_W-1:0]  fill_word;

  always_comb begin
    fill0 = 2'(read_word0[ENTRY_W-1]) + 2'(read_word0[2*ENTRY_W-1]) + 2'(read_word0[3*ENTRY_W-1]);
    fill1 = 2'(read_word1[ENTRY_W-1]) + 2'(read_word1[2*ENTRY_W-1]) + 2'(read_word1[3*ENTRY_W-1]);
    fill_bank = fill1 < fill0;
    fill_word = fill_bank ? read_word1 : read_word0;
    if (!fill_word[ENTRY_W-1]) begin
      free_slot = 2'd0;
    end else if (!fill_word[2*ENTRY_W-1]) begin
      free_slot = 2'd1;
    end else begin
      free_slot = 2'd2;
    end
    next_found = |key_match;
    next_bank = next_found ? (|key_match[5:3]) : fill_bank;
    if (!next_found) begin
      next_slot = free_slot;
    end else if (key_match[1] | key_match[4]) begin
      next_slot = 2'd1;
    end else if (key_match[2] | key_match[5]) begin
      next_slot = 2'd2;
    end else begin
      next_slot = 2'd0;
    end
  end

  // entry of a direct read
  logic [WORD_W-1:0]  direct_word;
  logic [ENTRY_W-1:0] direct_entry;

  always_comb begin
    direct_word = head_addr[8] ? read_word1 : read_word0;
    case (head_addr[10:9])
      2'd0: direct_entry = direct_word[0 +: ENTRY_W];
      2'd1: direct_entry = direct_word[ENTRY_W +: ENTRY_W];
      2'd2: direct_entry = direct_word[2*ENTRY_W +: ENTRY_W];
      default: direct_entry = '0;
    endcase
  end

  // Hits that compared after the engine's own compare are not in the age word it reads,
  // so they are counted here, the last one straight from the I6 registers.
  logic hit_on_target;
  logic hit_seen;

  assign hit_on_target = hit_valid & (hit_bank == target_bank) & (hit_index == target_index) & (hit_slot == target_slot);
  assign hit_seen = target_hit | hit_on_target;

  // decision
  logic               expiring;
  logic               idle;
  logic [AGE_W-1:0]   effective_age;
  logic               will_place;
  logic               will_remove;
  logic               will_set_old;
  logic [VP_W-1:0]    held_vp;
  logic [2:0]         status;
  logic [VP_W-1:0]    answer_vp;
  logic [AGE_W-1:0]   answer_age;

  always_comb begin
    case (target_slot)
      2'd1: held_vp = word[ENTRY_W +: VP_W];
      2'd2: held_vp = word[2*ENTRY_W +: VP_W];
      default: held_vp = word[0 +: VP_W];
    endcase
  end

  assign expiring = (age_value == AGE_EXPIRING) & ~hit_seen;
  assign idle = age_value[1] & ~hit_seen;
  assign effective_age = hit_seen ? AGE_FRESH : age_value;
  assign will_place = (head_op == OP_INSTALL) & ~found & has_space;
  assign will_remove = found & ((head_op == OP_DELETE) | ((head_op == OP_DELETE_IF_IDLE) & idle));
  assign will_set_old = found & (head_op == OP_SET_OLD) & expiring;

  always_comb begin
    case (head_op)
      OP_QUERY: status = found ? ST_FOUND : ST_ABSENT;
      OP_INSTALL: status = found ? ST_PRESENT : (has_space ? ST_DONE : ST_FAILED);
      OP_DELETE: status = found ? ST_DONE : ST_ABSENT;
      OP_DELETE_IF_IDLE: status = !found ? ST_ABSENT : (idle ? ST_DONE : ST_KEPT);
      default: status = !found ? ST_ABSENT : (expiring ? ST_DONE : ST_KEPT);
    endcase
    if (found) begin
      answer_vp = held_vp;
      answer_age = effective_age;
    end else if (head_op == OP_INSTALL) begin
      answer_vp = op_vp;
      answer_age = will_place ? AGE_FRESH : AGE_FREE;
    end else begin
      answer_vp = '0;
      answer_age = AGE_FREE;
    end
  end

  // merged word
  logic [ENTRY_W-1:0] new_entry;
  logic [WORD_W-1:0]  merged_word;

  assign new_entry = will_place ? {1'b1, op_key, op_vp} : '0;

  // Each slot is selected by a constant part-select, because a shifted variable part-select
  // on the left comes back from Yosys as a negative offset that Verilator reads as unknown.
  always_comb begin
    merged_word = word;
    for (int slot = 0; slot < 3; slot++) begin
      if (target_slot == 2'(slot)) merged_word[slot*ENTRY_W +: ENTRY_W] = new_entry;
    end
  end

  // sequence
  logic decide_write_age;
  logic age_write_dropped;

  assign decide_write_age = will_place | will_remove | will_set_old;

  // A hit on the slot after a SET_OLD decision is newer, so the engine drops its write of the
  // old age and the hit's fresh age stays. The hit's own write holds off the engine in that cycle.
  assign age_write_dropped = (head_op == OP_SET_OLD) & hit_on_target;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      placed <= 1'b0;
      removed <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          if (head_valid) begin
            case (head_op)
              OP_QUERY, OP_INSTALL, OP_DELETE, OP_DELETE_IF_IDLE, OP_SET_OLD, OP_READ_INGRESS: state <= S_SLOT_READ;
              OP_READ_AGE: state <= S_AGE_READ;
              default: state <= S_RETIRE;
            endcase
          end
        end
        S_SLOT_READ: begin
          if (slot_grant) begin
            state <= S_SLOT_WAIT;
          end
        end
        S_SLOT_WAIT: begin
          if (read_done) begin
            if (head_op == OP_READ_INGRESS) begin
              state <= S_RETIRE;
            end else begin
              state <= S_AGE_READ;
            end
          end
        end
        S_AGE_READ: begin
          state <= S_AGE_DATA;
        end
        S_AGE_DATA: begin
          if (head_op == OP_READ_AGE) begin
            state <= S_RETIRE;
          end else begin
            state <= S_DECIDE;
          end
        end
        S_DECIDE: begin
          placed <= will_place;
          removed <= will_remove;
          if (decide_write_age) begin
            state <= S_AGE_WRITE;
          end else begin
            state <= S_RETIRE;
          end
        end
        S_AGE_WRITE: begin
          if (age_write_grant) begin
            if (word_pending) begin
              state <= S_WORD_WRITE;
            end else begin
              state <= S_RETIRE;
            end
          end else if (age_write_dropped) begin
            state <= S_RETIRE;
          end
        end
        S_WORD_WRITE: begin
          if (slot_grant) begin
            state <= S_WORD_WAIT;
          end
        end
        S_WORD_WAIT: begin
          if (wait_done) begin
            state <= S_RETIRE;
          end
        end
        S_RETIRE: begin
          if (retire) begin
            placed <= 1'b0;
            removed <= 1'b0;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // two cycles from the word write to the retire
  always_ff @(posedge clk) begin
    if (state == S_WORD_WAIT) begin
      wait_done <= 1'b1;
    end else begin
      wait_done <= 1'b0;
    end
  end

  // target, word and age
  always_ff @(posedge clk) begin
    if (state == S_SLOT_WAIT && read_done) begin
      found <= next_found;
      has_space <= next_found | (fill_bank ? (fill1 != 2'd3) : (fill0 != 2'd3));
      target_bank <= next_bank;
      target_index <= next_bank ? read_index1 : read_index0;
      target_slot <= next_slot;
      word <= next_bank ? read_word1 : read_word0;
    end else if (state == S_DECIDE && (will_place || will_remove)) begin
      word <= merged_word;
    end
    if (state == S_DECIDE) begin
      word_pending <= will_place | will_remove;
      age_write_value <= will_place ? AGE_FRESH : (will_remove ? AGE_FREE : AGE_OLD);
    end
    if (state == S_AGE_DATA) begin
      age_value <= age_read_data[{target_index[2:0], target_slot, 1'b0} +: AGE_W];
    end
    if (state == S_SLOT_WAIT) begin
      target_hit <= 1'b0;
    end else begin
      target_hit <= hit_seen;
    end
  end

  // answer
  logic                 answer_present;
  logic [UP_DATA_W-1:0] answer_word;

  always_ff @(posedge clk) begin
    if (state == S_IDLE) begin
      answer_present <= (head_op <= OP_READ_AGE) | (head_op == OP_READ_COUNTER);
      answer_read <= (head_op == OP_READ_INGRESS) | (head_op == OP_READ_AGE) | (head_op == OP_READ_COUNTER);
      answer_word <= UP_DATA_W'(counter_value);
    end else if (state == S_SLOT_WAIT) begin
      answer_word <= UP_DATA_W'(direct_entry);
    end else if (state == S_AGE_DATA && head_op == OP_READ_AGE) begin
      answer_word <= UP_DATA_W'(head_addr[6] ? age_read_data[63:32] : age_read_data[31:0]);
    end else if (state == S_DECIDE) begin
      answer_word <= UP_DATA_W'({answer_vp, answer_age, status, op_tag});
    end
  end

  assign retire = (state == S_RETIRE) & (~answer_present | answer_room);
  assign answer_valid = retire & answer_present;
  assign answer_data = answer_word;

  // idle slot requests
  assign slot_request = (state == S_SLOT_READ) | (state == S_WORD_WRITE);
  assign slot_write = state == S_WORD_WRITE;
  assign slot_direct = head_op == OP_READ_INGRESS;
  assign slot_key = op_key;
  assign slot_bank = (state == S_WORD_WRITE) ? target_bank : head_addr[8];
  assign slot_index = (state == S_WORD_WRITE) ? target_index : head_addr[INDEX_W-1:0];
  assign slot_word = word;

  // update in progress, seen by lookups from the decision on
  assign active_bank = target_bank;
  assign active_index = target_index;
  assign active_slot = target_slot;
  assign active_key = op_key;
  assign active_vp = op_vp;
  assign place_effective = placed | ((state == S_DECIDE) & will_place);
  assign remove_effective = removed | ((state == S_DECIDE) & will_remove);

  // age table
  assign age_read = state == S_AGE_READ;
  assign age_read_address = (head_op == OP_READ_AGE) ? head_addr[5:0] : {target_bank, target_index[7:3]};
  assign age_write_request = state == S_AGE_WRITE;
  assign age_write_address = {target_bank, target_index[7:3]};
  assign age_write_position = {target_index[2:0], target_slot};

  // port table, sweep and counters
  assign table_write = (state == S_IDLE) & head_valid & (head_op == OP_SET_PORT_LAG);
  assign table_write_port = head_addr[PORT_W-1:0];
  assign table_write_value = head_data[LAG_W:0];
  assign sweep_write = (state == S_IDLE) & head_valid & (head_op == OP_SET_SWEEP);
  assign sweep_interval = head_data[15:0];
  assign counter_select = head_addr[1:0];

endmodule
