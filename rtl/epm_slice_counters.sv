// Slice event counters, 32 bits, saturating.
// Each counter is two 16-bit halves with the carry registered between them, so the
// read adds a pending carry to the upper half.
module epm_slice_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        learn_drop,
  input  logic        learn_sent,
  input  logic        report_sent,
  input  logic        lookup_hit,
  input  logic [1:0]  select,
  output logic [31:0] value
);

  logic [3:0]  increment;
  logic [15:0] low   [4];
  logic [15:0] high  [4];
  logic [3:0]  carry;

  // event pulses, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      increment <= '0;
    end else begin
      increment <= {lookup_hit, report_sent, learn_sent, learn_drop};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic step;
      step = increment[i] & ~((&high[i]) & (&low[i]));
      if (!rst_n) begin
        low[i] <= '0;
        high[i] <= '0;
        carry[i] <= 1'b0;
      end else begin
        low[i] <= low[i] + 16'(step);
        carry[i] <= step & (&low[i]);
        high[i] <= high[i] + 16'(carry[i]);
      end
    end
  end

  assign value = {high[select] + 16'(carry[select]), low[select]};

endmodule
