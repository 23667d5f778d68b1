// Command unit for software table access. A write of COMMAND starts one command: INSTALL and
// DELETE go through the in-flight table, reads go to the lowest slice of the mask and wait for its
// read data, and the other operations are done once the broadcast has sent them.
module epm_regs_command
  import epm_pkg::*;
  import epm_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  start,
  input  logic [OP_W-1:0]       command_op,
  input  logic [SLICES-1:0]     command_mask,
  input  logic                  arg0_write,
  input  logic                  arg1_write,
  input  logic [31:0]           write_data,

  output logic [31:0]           arg0,
  output logic [15:0]           arg1,
  output logic                  busy,
  output logic [2:0]            result,
  output logic [UP_DATA_W-1:0]  read_data,

  output logic                  op_valid,
  output logic [OP_W-1:0]       op,
  output logic [BC_ADDR_W-1:0]  op_addr,
  output logic [BC_DATA_W-1:0]  op_data,
  output logic [SLICES-1:0]     op_target,
  input  logic                  op_accept,

  output logic                  table_valid,
  output logic                  table_delete,
  output logic [KEY_W-1:0]      table_key,
  output logic [VP_W-1:0]       table_vp,
  input  logic                  table_accept,
  input  logic                  table_result_valid,
  input  logic [2:0]            table_result_code,

  input  logic                  read_data_valid,
  input  logic [UP_DATA_W-1:0]  read_data_message
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_SEND,
    STATE_TABLE,
    STATE_TABLE_RESULT,
    STATE_READ
  } state_t;

  state_t state;
  logic   command_read_held;

  // arguments
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arg0 <= '0;
      arg1 <= '0;
    end else begin
      if (arg0_write) begin
        arg0 <= write_data;
      end
      if (arg1_write) begin
        arg1 <= write_data[15:0];
      end
    end
  end

  // decode
  logic [SLICES-1:0] lowest_slice;
  logic              command_read;
  logic              command_table;
  logic              command_send;

  assign lowest_slice = command_mask & (~command_mask + 1'b1);
  assign command_read = command_op == OP_READ_INGRESS || command_op == OP_READ_AGE
                        || command_op == OP_READ_COUNTER || command_op == OP_READ_EGRESS;
  assign command_table = command_op == OP_INSTALL || command_op == OP_DELETE;
  assign command_send = command_op == OP_SET_PORT_LAG || command_op == OP_SET_SWEEP
                        || command_op == OP_EGRESS_WRITE || (command_read && command_mask != '0);

  // steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      result <= RESULT_DONE;
      read_data <= '0;
    end else begin
      case (state)
        STATE_SEND: begin
          if (op_accept && command_read_held) begin
            state <= STATE_READ;
          end else if (op_accept) begin
            state <= STATE_IDLE;
            result <= RESULT_DONE;
          end
        end

        STATE_TABLE: begin
          if (table_accept) begin
            state <= STATE_TABLE_RESULT;
          end
        end

        STATE_TABLE_RESULT: begin
          if (table_result_valid) begin
            state <= STATE_IDLE;
            result <= table_result_code;
          end
        end

        STATE_READ: begin
          if (read_data_valid) begin
            state <= STATE_IDLE;
            result <= RESULT_DONE;
            read_data <= read_data_message;
          end
        end

        default: begin
          if (start && command_table) begin
            state <= STATE_TABLE;
          end else if (start && command_send) begin
            state <= STATE_SEND;
          end else if (start) begin
            result <= RESULT_BAD_OPERATION;
          end
        end
      endcase
    end
  end

  assign busy = state != STATE_IDLE;

  // operation held for the broadcast and the table
  always_ff @(posedge clk) begin
    if (start && state == STATE_IDLE) begin
      command_read_held <= command_read;
      op <= command_op;
      table_delete <= command_op == OP_DELETE;
      if (command_op == OP_EGRESS_WRITE) begin
        op_addr <= arg1[BC_ADDR_W-1:0];
        op_data <= BC_DATA_W'(arg0);
        op_target <= '1;
      end else begin
        op_addr <= arg0[BC_ADDR_W-1:0];
        op_data <= BC_DATA_W'(arg1);
        op_target <= command_read ? lowest_slice : command_mask;
      end
    end
  end

  assign op_valid = state == STATE_SEND;

  assign table_valid = state == STATE_TABLE;
  assign table_key = arg0[KEY_W-1:0];
  assign table_vp = arg1[VP_W-1:0];

endmodule
