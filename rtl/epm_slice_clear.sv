// Table clear after reset, then the first ingress credits
module epm_slice_clear
  import epm_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  output logic               clear_active,
  output logic [INDEX_W-1:0] clear_index,
  output logic               credit_grant
);

  localparam int GRANT_W = $clog2(PENDING_DEPTH + 1);

  logic [GRANT_W-1:0] grant_count;

  // one word of each macro a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_index <= '0;
    end else if (clear_active) begin
      clear_index <= clear_index + 1'b1;
      if (&clear_index) begin
        clear_active <= 1'b0;
      end
    end
  end

  // initial credits
  assign credit_grant = ~clear_active & (grant_count != GRANT_W'(PENDING_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_count <= '0;
    end else if (credit_grant) begin
      grant_count <= grant_count + 1'b1;
    end
  end

endmodule
