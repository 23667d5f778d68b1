// Round-robin arbiter, the position after the last grant first
module epm_top_round_robin #(
  parameter int N = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [N-1:0]         request,
  input  logic                 advance,
  output logic [N-1:0]         grant,
  output logic [$clog2(N)-1:0] grant_index
);

  logic [N-1:0] after_last;
  logic [N-1:0] masked;
  logic [N-1:0] candidates;

  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + 1'b1);

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | i[$clog2(N)-1:0];
      end
    end
  end

  // positions above the granted one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else if (advance && request != '0) begin
      after_last <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
