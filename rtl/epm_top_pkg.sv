// Codes shared by the top's own units
package epm_top_pkg;

  import epm_pkg::*;

  // in-flight entry kinds
  localparam logic [1:0] KIND_LEARN = 2'd0;
  localparam logic [1:0] KIND_AGE = 2'd1;
  localparam logic [1:0] KIND_INSTALL = 2'd2;
  localparam logic [1:0] KIND_DELETE = 2'd3;

  // command results
  localparam logic [2:0] RESULT_DONE = 3'd0;
  localparam logic [2:0] RESULT_KEY_BUSY = 3'd1;
  localparam logic [2:0] RESULT_FAILED = 3'd2;
  localparam logic [2:0] RESULT_ABSENT = 3'd3;
  localparam logic [2:0] RESULT_BAD_OPERATION = 3'd7;

  // event record: type, bound, slice, VP, key
  localparam int EVENT_W = 3 + 1 + 3 + VP_W + KEY_W;

  // register byte addresses
  localparam logic [15:0] ADDRESS_ID = 16'h000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h008;
  localparam logic [15:0] ADDRESS_FREE_PUSH = 16'h00C;
  localparam logic [15:0] ADDRESS_FREE_COUNT = 16'h010;
  localparam logic [15:0] ADDRESS_EVENT_COUNT = 16'h014;
  localparam logic [15:0] ADDRESS_EVENT_HEAD0 = 16'h018;
  localparam logic [15:0] ADDRESS_EVENT_HEAD1 = 16'h01C;
  localparam logic [15:0] ADDRESS_EVENT_POP = 16'h020;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h024;
  localparam logic [15:0] ADDRESS_COMMAND_ARG0 = 16'h028;
  localparam logic [15:0] ADDRESS_COMMAND_ARG1 = 16'h02C;
  localparam logic [15:0] ADDRESS_COMMAND_STATUS = 16'h030;
  localparam logic [15:0] ADDRESS_COMMAND_DATA0 = 16'h034;
  localparam logic [15:0] ADDRESS_COMMAND_DATA1 = 16'h038;
  localparam logic [15:0] ADDRESS_COUNT_DUPLICATE = 16'h040;
  localparam logic [15:0] ADDRESS_COUNT_NO_VP = 16'h044;
  localparam logic [15:0] ADDRESS_COUNT_WRONG_LAG = 16'h048;
  localparam logic [15:0] ADDRESS_COUNT_REPORT_DROP = 16'h04C;
  localparam logic [15:0] ADDRESS_COUNT_EVENT_DROP = 16'h050;
  localparam logic [15:0] ADDRESS_COUNT_LEARNED = 16'h054;
  localparam logic [15:0] ADDRESS_LAG_MASK = 16'h400;

  localparam logic [31:0] ID_VALUE = 32'h45504D01;

endpackage
