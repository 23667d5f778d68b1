// Core-side registers. An access arrives from the crossing as a one-cycle strobe with a registered
// address, and its read data and error flag are taken by the crossing in the same cycle. The fabric
// side has already refused sizes, alignment, unmapped addresses and writes to read-only registers,
// so only the errors that depend on core state are found here.
module epm_regs
  import epm_pkg::*;
  import epm_top_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 access_valid,
  input  logic                                 access_write,
  input  logic [15:0]                          access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                          access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                          access_rdata,
  output logic                                 access_error,

  output logic                                 learn_enable,
  output logic                                 irq,

  input  logic                                 slices_ready,

  output logic                                 free_push,
  output logic [VP_W-1:0]                      free_push_vp,
  input  logic                                 free_empty,
  input  logic                                 free_full,
  input  logic [$clog2(FREE_LIST_DEPTH+1)-1:0] free_count,

  output logic                                 event_pop,
  input  logic [EVENT_W-1:0]                   event_head,
  input  logic                                 event_empty,
  input  logic [$clog2(EVENT_DEPTH+1)-1:0]     event_count,

  output logic                                 command_start,
  output logic                                 command_arg0_write,
  output logic                                 command_arg1_write,
  input  logic [31:0]                          command_arg0,
  input  logic [15:0]                          command_arg1,
  input  logic                                 command_busy,
  input  logic [2:0]                           command_result,
  input  logic [UP_DATA_W-1:0]                 command_read_data,

  output logic                                 lag_write,
  output logic [LAG_W-1:0]                     lag_index,
  input  logic [SLICES-1:0]                    lag_mask,

  input  logic                                 count_duplicate,
  input  logic                                 count_no_vp,
  input  logic                                 count_wrong_lag,
  input  logic                                 count_report_drop,
  input  logic                                 count_event_drop,
  input  logic                                 count_learned
);

  // decode
  logic lag_access;
  logic write;

  assign lag_access = access_addr[15:9] == ADDRESS_LAG_MASK[15:9];
  assign lag_index = access_addr[2 +: LAG_W];
  assign write = access_valid && access_write;

  assign free_push = write && access_addr == ADDRESS_FREE_PUSH && !free_full;
  assign free_push_vp = access_wdata[VP_W-1:0];
  assign event_pop = write && access_addr == ADDRESS_EVENT_POP;
  assign command_start = write && access_addr == ADDRESS_COMMAND && !command_busy;
  assign command_arg0_write = write && access_addr == ADDRESS_COMMAND_ARG0;
  assign command_arg1_write = write && access_addr == ADDRESS_COMMAND_ARG1;
  assign lag_write = write && lag_access;

  assign access_error = write && ((access_addr == ADDRESS_FREE_PUSH && free_full)
                                  || (access_addr == ADDRESS_COMMAND && command_busy));

  // control
  logic irq_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_enable <= 1'b1;
      irq_enable <= 1'b0;
    end else if (write && access_addr == ADDRESS_CONTROL) begin
      learn_enable <= access_wdata[0];
      irq_enable <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && !event_empty;
    end
  end

  // counters
  logic [31:0] duplicate;
  logic [31:0] no_vp;
  logic [31:0] wrong_lag;
  logic [31:0] report_drop;
  logic [31:0] event_drop;
  logic [31:0] learned;

  epm_regs_counter u_count_duplicate (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_duplicate),
    .value     (duplicate)
  );

  epm_regs_counter u_count_no_vp (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_no_vp),
    .value     (no_vp)
  );

  epm_regs_counter u_count_wrong_lag (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_wrong_lag),
    .value     (wrong_lag)
  );

  epm_regs_counter u_count_report_drop (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_report_drop),
    .value     (report_drop)
  );

  epm_regs_counter u_count_event_drop (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_event_drop),
    .value     (event_drop)
  );

  epm_regs_counter u_count_learned (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (count_learned),
    .value     (learned)
  );

  // event head fields
  logic [2:0]       event_type;
  logic             event_bound;
  logic [2:0]       event_slice;
  logic [VP_W-1:0]  event_vp;
  logic [KEY_W-1:0] event_key;

  assign {event_type, event_bound, event_slice, event_vp, event_key} = event_head;

  // read data
  always_comb begin
    access_rdata = '0;
    if (lag_access) begin
      access_rdata = 32'(lag_mask);
    end else begin
      case (access_addr)
        ADDRESS_ID: access_rdata = ID_VALUE;
        ADDRESS_CONTROL: access_rdata = {30'b0, irq_enable, learn_enable};
        ADDRESS_STATUS: access_rdata = {26'b0, 1'b0, free_full, free_empty, !event_empty, command_busy, slices_ready};
        ADDRESS_FREE_COUNT: access_rdata = 32'(free_count);
        ADDRESS_EVENT_COUNT: access_rdata = 32'(event_count);
        ADDRESS_EVENT_HEAD0: begin
          if (!event_empty) begin
            access_rdata = {1'b1, event_type, event_bound, event_slice, 12'b0, event_vp};
          end
        end
        ADDRESS_EVENT_HEAD1: begin
          if (!event_empty) begin
            access_rdata = 32'(event_key);
          end
        end
        ADDRESS_COMMAND_ARG0: access_rdata = command_arg0;
        ADDRESS_COMMAND_ARG1: access_rdata = 32'(command_arg1);
        ADDRESS_COMMAND_STATUS: access_rdata = {command_busy, 28'b0, command_result};
        ADDRESS_COMMAND_DATA0: access_rdata = command_read_data[31:0];
        ADDRESS_COMMAND_DATA1: access_rdata = 32'(command_read_data[UP_DATA_W-1:32]);
        ADDRESS_COUNT_DUPLICATE: access_rdata = duplicate;
        ADDRESS_COUNT_NO_VP: access_rdata = no_vp;
        ADDRESS_COUNT_WRONG_LAG: access_rdata = wrong_lag;
        ADDRESS_COUNT_REPORT_DROP: access_rdata = report_drop;
        ADDRESS_COUNT_EVENT_DROP: access_rdata = event_drop;
        ADDRESS_COUNT_LEARNED: access_rdata = learned;
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
