// Free list of virtual ports, first in first out, FREE_LIST_DEPTH deep
module epm_free_list
  import epm_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_mode,

  input  logic                                push,
  input  logic [VP_W-1:0]                     push_vp,
  input  logic                                pop,

  output logic [VP_W-1:0]                     head,
  output logic                                empty,
  output logic                                full,
  output logic [$clog2(FREE_LIST_DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(FREE_LIST_DEPTH);
  localparam int COUNT_W = $clog2(FREE_LIST_DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 write;
  logic                 read;

  assign empty = count == '0;
  assign full = count == COUNT_W'(FREE_LIST_DEPTH);
  assign write = push && !full;
  assign read = pop && !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + COUNT_W'(write) - COUNT_W'(read);
    end
  end

  // storage, one clock gate a word
  logic [VP_W-1:0] storage [FREE_LIST_DEPTH];

  for (genvar i = 0; i < FREE_LIST_DEPTH; i++) begin : gen_word
    logic            gated_clk;
    logic [VP_W-1:0] word;

    epm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_W'(i)),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_vp;
    end

    assign storage[i] = word;
  end

  assign head = storage[read_pointer];

endmodule
