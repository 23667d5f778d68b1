// LAG mask table, the slices of each of the 128 LAGs
module epm_regs_lag_mask
  import epm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,

  input  logic              write,
  input  logic [LAG_W-1:0]  write_lag,
  input  logic [SLICES-1:0] write_mask,

  input  logic [LAG_W-1:0]  register_lag,
  output logic [SLICES-1:0] register_mask,

  input  logic [LAG_W-1:0]  learn_lag,
  output logic [SLICES-1:0] learn_mask
);

  localparam int LAGS = 1 << LAG_W;

  logic [SLICES-1:0] mask [LAGS];

  // The gates stay open during reset, so that every entry clears.
  for (genvar i = 0; i < LAGS; i++) begin : gen_entry
    logic              gated_clk;
    logic [SLICES-1:0] entry;

    epm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || (write && write_lag == LAG_W'(i))),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_mask;
      end
    end

    assign mask[i] = entry;
  end

  assign register_mask = mask[register_lag];
  assign learn_mask = mask[learn_lag];

endmodule
