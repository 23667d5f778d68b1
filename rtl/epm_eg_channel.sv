// E3 lane registers and update word in the pin channel of one egress macro pair
module epm_eg_channel
  import epm_pkg::*;
(
  input  logic                            clk,
  input  logic                            scan_mode,
  input  logic [1:0][WORD_W-1:0]          read_data,
  input  logic [1:0]                      sample,
  input  logic [1:0]                      lane,
  input  logic                            merge,
  input  logic                            merge_macro,
  input  logic [1:0]                      merge_lane,
  input  logic [EG_ENTRY_W-1:0]           merge_entry,
  output logic [1:0][EG_ENTRY_W-1:0]      lane_entry,
  output logic [WORD_W-1:0]               update_word
);

  logic [1:0]        lane_clk;
  logic              update_clk;
  logic [WORD_W-1:0] merged_word;

  // E3 lane select
  for (genvar m = 0; m < 2; m++) begin : g_lane
    logic [EG_ENTRY_W-1:0] lane_register;

    epm_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (sample[m]),
      .test_enable (scan_mode),
      .gated_clk   (lane_clk[m])
    );

    always_ff @(posedge lane_clk[m]) begin
      lane_register <= read_data[m][EG_ENTRY_W*lane +: EG_ENTRY_W];
    end

    assign lane_entry[m] = lane_register;
  end

  // update word, one lane replaced
  // Each lane is selected by a constant part-select, because a shifted variable part-select
  // on the left comes back from Yosys as a negative offset that Verilator reads as unknown.
  always_comb begin
    merged_word = read_data[merge_macro];
    for (int position = 0; position < 4; position++) begin
      if (merge_lane == 2'(position)) merged_word[EG_ENTRY_W*position +: EG_ENTRY_W] = merge_entry;
    end
  end

  epm_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (merge),
    .test_enable (scan_mode),
    .gated_clk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_word <= merged_word;
  end

endmodule
