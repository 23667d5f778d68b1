// Cascade port table: enable and LAG for each of the 64 ports
module epm_port_table
  import epm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              write,
  input  logic [PORT_W-1:0] write_port,
  input  logic [LAG_W:0]    write_value,
  input  logic [PORT_W-1:0] read_port,
  output logic [LAG_W:0]    read_value
);

  localparam int PORTS = 1 << PORT_W;

  logic [LAG_W:0] entries [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : g_entry
    logic           entry_enable;
    logic           entry_clk;
    logic [LAG_W:0] entry;

    // the gate stays open in reset so that the synchronous reset reaches the entry
    assign entry_enable = (write & (write_port == PORT_W'(port))) | ~rst_n;

    epm_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= write_value;
      end
    end

    assign entries[port] = entry;
  end

  assign read_value = entries[read_port];

endmodule
