// Event queue for software, EVENT_DEPTH events, first in first out
module epm_event_queue
  import epm_pkg::*;
  import epm_top_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_mode,

  input  logic                            push,
  input  logic [EVENT_W-1:0]              push_event,
  input  logic                            pop,

  output logic [EVENT_W-1:0]              head,
  output logic                            empty,
  output logic                            full,
  output logic [$clog2(EVENT_DEPTH+1)-1:0] count
);

  localparam int POINTER_W = $clog2(EVENT_DEPTH);
  localparam int COUNT_W = $clog2(EVENT_DEPTH + 1);

  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic                 write;
  logic                 read;

  assign empty = count == '0;
  assign full = count == COUNT_W'(EVENT_DEPTH);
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

  // storage, one clock gate an event
  logic [EVENT_W-1:0] storage [EVENT_DEPTH];

  for (genvar i = 0; i < EVENT_DEPTH; i++) begin : gen_word
    logic               gated_clk;
    logic [EVENT_W-1:0] word;

    epm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_W'(i)),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      word <= push_event;
    end

    assign storage[i] = word;
  end

  assign head = storage[read_pointer];

endmodule
