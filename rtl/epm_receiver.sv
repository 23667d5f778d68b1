// Receiver of one slice's upstream channel. A message that moves is written straight into the
// receive buffer of RECEIVE_DEPTH messages, whose registers are the top's end of the wires. Because
// up_ready is registered at both ends, ready is lowered early enough that every message already
// allowed still finds a free place.
module epm_receiver
  import epm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 up_valid,
  input  logic [UP_TYPE_W-1:0] up_type,
  input  logic [UP_DATA_W-1:0] up_data,
  output logic                 up_ready,

  output logic                 message_valid,
  output logic [UP_TYPE_W-1:0] message_type,
  output logic [UP_DATA_W-1:0] message_data,
  input  logic                 message_take
);

  localparam int POINTER_W = $clog2(RECEIVE_DEPTH);
  localparam int COUNT_W = $clog2(RECEIVE_DEPTH + 1);

  // ready as the slice sampled it
  logic slice_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready <= 1'b0;
    end else begin
      slice_ready <= up_ready;
    end
  end

  logic moved;

  assign moved = up_valid && slice_ready;

  // receive buffer
  logic [UP_TYPE_W-1:0] buffer_type [RECEIVE_DEPTH];
  logic [UP_DATA_W-1:0] buffer_data [RECEIVE_DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0]   count;
  logic [COUNT_W-1:0]   count_next;
  logic                 take;

  assign take = message_take && message_valid;
  assign count_next = count + COUNT_W'(moved) - COUNT_W'(take);

  always_ff @(posedge clk) begin
    if (moved) begin
      buffer_type[write_pointer] <= up_type;
      buffer_data[write_pointer] <= up_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (moved) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count_next;
    end
  end

  assign message_valid = count != '0;
  assign message_type = buffer_type[read_pointer];
  assign message_data = buffer_data[read_pointer];

  // Ready for the next cycle keeps a place for the message that the slice may send under the ready
  // it is about to sample, and for the one that the new ready allows.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_ready <= 1'b0;
    end else begin
      up_ready <= (32'(count_next) + 32'(up_ready)) < RECEIVE_DEPTH;
    end
  end

endmodule
