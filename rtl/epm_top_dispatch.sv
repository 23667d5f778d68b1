// Takes one upstream message a cycle from the eight receive buffers in round-robin order and hands
// it, registered, to the unit that serves its type. Every type is served in the cycle it arrives.
module epm_top_dispatch
  import epm_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SLICES-1:0]            message_valid,
  input  logic [SLICES*UP_TYPE_W-1:0]  message_type,
  input  logic [SLICES*UP_DATA_W-1:0]  message_data,
  output logic [SLICES-1:0]            message_take,

  output logic                         learn_valid,
  output logic                         answer_valid,
  output logic                         expiring_valid,
  output logic                         read_data_valid,
  output logic [$clog2(SLICES)-1:0]    slice,
  output logic [UP_DATA_W-1:0]         data,
  output logic [INFLIGHT_W-1:0]        next_tag
);

  localparam int SLICE_W = $clog2(SLICES);

  logic [SLICES-1:0]  grant;
  logic [SLICE_W-1:0] grant_index;
  logic               any_valid;

  assign any_valid = message_valid != '0;

  epm_top_round_robin #(
    .N (SLICES)
  ) u_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (message_valid),
    .advance     (any_valid),
    .grant       (grant),
    .grant_index (grant_index)
  );

  assign message_take = grant;

  // dispatch register
  logic [UP_TYPE_W-1:0] selected_type;

  assign selected_type = message_type[grant_index*UP_TYPE_W +: UP_TYPE_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      learn_valid <= 1'b0;
      answer_valid <= 1'b0;
      expiring_valid <= 1'b0;
      read_data_valid <= 1'b0;
    end else begin
      learn_valid <= any_valid && selected_type == UP_LEARN;
      answer_valid <= any_valid && selected_type == UP_ANSWER;
      expiring_valid <= any_valid && selected_type == UP_EXPIRING;
      read_data_valid <= any_valid && selected_type == UP_READ_DATA;
    end
  end

  // tag of the message being taken, so that its entry's key can be read ahead
  assign next_tag = message_data[grant_index*UP_DATA_W +: INFLIGHT_W];

  always_ff @(posedge clk) begin
    slice <= grant_index;
    data <= message_data[grant_index*UP_DATA_W +: UP_DATA_W];
  end

endmodule
