// Age sweep: steps one age word each interval and reports the expiring slots.
// Slots written by a hit or the update engine after the sweep's read keep that newer age,
// and they are not reported. For each report the slot's bucket is read in an idle slot
// of the pipeline to get its key and VP, and the next word waits until every report has left.
module epm_sweep
  import epm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear_active,

  input  logic                  interval_write,
  input  logic [15:0]           interval_value,

  output logic                  read_request,
  output logic [5:0]            read_address,
  input  logic                  read_grant,
  input  logic [63:0]           read_data,
  output logic                  write_request,
  output logic [5:0]            write_address,
  output logic [63:0]           write_data,
  output logic [63:0]           write_mask,
  input  logic                  write_grant,
  input  logic                  other_write,
  input  logic [5:0]            other_write_address,
  input  logic [63:0]           other_write_mask,

  output logic                  report_slot_request,
  output logic                  report_bank,
  output logic [INDEX_W-1:0]    report_index,
  input  logic                  report_slot_grant,
  input  logic                  report_read_done,
  input  logic [WORD_W-1:0]     read_word0,
  input  logic [WORD_W-1:0]     read_word1,

  output logic                  report_valid,
  output logic [KEY_W-1:0]      report_key,
  output logic [VP_W-1:0]       report_vp,
  input  logic                  report_taken
);

  typedef enum logic [2:0] {
    S_WAIT,
    S_DATA,
    S_WRITE,
    S_REPORT,
    S_REPORT_READ,
    S_REPORT_SEND
  } state_t;

  state_t      state;
  logic [15:0] interval;
  logic [15:0] timer;
  logic [5:0]  pointer;
  logic [63:0] stepped;
  logic [31:0] changed;
  logic [31:0] expiring;
  logic [31:0] written;
  logic [4:0]  position;

  // interval
  logic elapsed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval <= '0;
    end else if (interval_write) begin
      interval <= interval_value;
    end
  end

  // cycles left of the interval, loaded at each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (read_grant) begin
      timer <= interval - 1'b1;
    end else if (timer != '0) begin
      timer <= timer - 1'b1;
    end
  end

  assign elapsed = timer == '0;

  // slots written by others since the read
  logic [31:0] written_now;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      written_now[slot] = other_write & (other_write_address == pointer) & (|other_write_mask[2*slot +: 2]);
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      written <= written_now;
    end else begin
      written <= written | written_now;
    end
  end

  // one step of every valid slot
  logic [63:0] next_stepped;
  logic [31:0] next_changed;
  logic [31:0] next_expiring;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      logic [AGE_W-1:0] age;
      age = read_data[2*slot +: 2];
      next_changed[slot] = (age == AGE_FRESH) | (age == AGE_OLD);
      next_expiring[slot] = ((age == AGE_OLD) | (age == AGE_EXPIRING)) & (slot % 4 != 3);
      if (age == AGE_FRESH) begin
        next_stepped[2*slot +: 2] = AGE_OLD;
      end else begin
        next_stepped[2*slot +: 2] = next_changed[slot] ? AGE_EXPIRING : age;
      end
    end
  end

  // lowest slot still to report
  logic [31:0] report_left;
  logic [4:0]  next_position;

  assign report_left = expiring & ~written;

  always_comb begin
    next_position = '0;
    for (int slot = 31; slot >= 0; slot--) begin
      if (report_left[slot]) begin
        next_position = 5'(slot);
      end
    end
  end

  // entry of the report read
  logic [WORD_W-1:0]  report_word;
  logic [ENTRY_W-1:0] report_entry;

  always_comb begin
    report_word = pointer[5] ? read_word1 : read_word0;
    case (position[1:0])
      2'd1: report_entry = report_word[ENTRY_W +: ENTRY_W];
      2'd2: report_entry = report_word[2*ENTRY_W +: ENTRY_W];
      default: report_entry = report_word[0 +: ENTRY_W];
    endcase
  end

  // sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_WAIT;
      pointer <= '0;
      report_valid <= 1'b0;
    end else begin
      case (state)
        S_WAIT: begin
          if (read_grant) begin
            state <= S_DATA;
          end
        end
        S_DATA: begin
          state <= S_WRITE;
        end
        S_WRITE: begin
          if (~|(changed & ~written) || write_grant) begin
            state <= S_REPORT;
          end
        end
        S_REPORT: begin
          if (~|report_left) begin
            pointer <= pointer + 1'b1;
            state <= S_WAIT;
          end else if (report_slot_grant) begin
            state <= S_REPORT_READ;
          end
        end
        S_REPORT_READ: begin
          if (report_read_done) begin
            if (report_entry[ENTRY_W-1] && !written[position] && !written_now[position]) begin
              report_valid <= 1'b1;
              state <= S_REPORT_SEND;
            end else begin
              state <= S_REPORT;
            end
          end
        end
        S_REPORT_SEND: begin
          if (report_taken) begin
            report_valid <= 1'b0;
            state <= S_REPORT;
          end
        end
        default: begin
          state <= S_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == S_DATA) begin
      stepped <= next_stepped;
      changed <= next_changed;
      expiring <= next_expiring;
    end else if ((state == S_REPORT_READ && report_read_done) || (state == S_REPORT_SEND && report_taken)) begin
      expiring[position] <= 1'b0;
    end
    if (state == S_REPORT && report_slot_grant) begin
      position <= next_position;
    end
    if (state == S_REPORT_READ) begin
      report_key <= report_entry[ENTRY_W-2:VP_W];
      report_vp <= report_entry[VP_W-1:0];
    end
  end

  // age table
  assign read_request = (state == S_WAIT) & (interval != '0) & elapsed & ~clear_active;
  assign read_address = pointer;
  assign write_request = (state == S_WRITE) & (|(changed & ~written));
  assign write_address = pointer;
  assign write_data = stepped;

  always_comb begin
    for (int slot = 0; slot < 32; slot++) begin
      write_mask[2*slot +: 2] = {2{changed[slot] & ~written[slot]}};
    end
  end

  // bucket read for the report
  assign report_slot_request = (state == S_REPORT) & (|report_left);
  assign report_bank = pointer[5];
  assign report_index = {pointer[4:0], next_position[4:2]};

endmodule
