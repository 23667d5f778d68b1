// Event counter, 32 bits, saturating
module epm_regs_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] value
);

  // The increment is registered first, because it comes at the end of the learn unit's decision.
  logic increment_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment_q <= 1'b0;
      value <= '0;
    end else begin
      increment_q <= increment;
      if (increment_q && value != '1) begin
        value <= value + 1'b1;
      end
    end
  end

endmodule
