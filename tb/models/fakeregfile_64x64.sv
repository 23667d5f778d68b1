// Simulation model of the kit's 64x64 register file, with the ports of its LEF and Liberty.
// The kit's own model has other ports. A read at the edge of a write to the same word returns the old word.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  always_ff @(posedge rclk) begin
    if (ren_in) rdata_out <= memory[raddr_in];
  end

  always_ff @(posedge wclk) begin
    if (wen_in) memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
