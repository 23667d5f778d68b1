// Control outputs of the top stay known after each reset, with the macros starting unknown
`timescale 1ns/1ps
module epm_xcheck_tb;

  import epm_pkg::*;
  import epm_top_pkg::*;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  string phase = "power-on";
  int failures = 0;

  always #0.5 core_clk = !core_clk;

  // fabric clock, out of phase with the core clock
  initial begin
    #0.37;
    forever #2 fabric_clk = !fabric_clk;
  end

  logic [SLICES-1:0]          ig_valid = '0;
  logic [SLICES*TAG_W-1:0]    ig_tag = '0;
  logic [SLICES*PORT_W-1:0]   ig_port = '0;
  logic [SLICES*GRP_W-1:0]    ig_grp = '0;
  logic [SLICES*ECID_W-1:0]   ig_ecid = '0;
  logic [SLICES-1:0]          eg_valid = '0;
  logic [SLICES*VP_W-1:0]     eg_vp = '0;
  logic [SLICES*ECID_W-1:0]   eg_src_ecid = '0;
  logic [SLICES*3-1:0]        eg_pcp = '0;
  logic [SLICES-1:0]          eg_dei = '0;
  logic                       ahb_hsel = 1'b0;
  logic [15:0]                ahb_haddr = '0;
  logic [1:0]                 ahb_htrans = '0;
  logic                       ahb_hwrite = 1'b0;
  logic [2:0]                 ahb_hsize = 3'd2;
  logic [31:0]                ahb_hwdata = '0;
  wire                        ahb_hready;
  wire [SLICES-1:0]           ig_res_valid;
  wire [SLICES*TAG_W-1:0]     ig_res_tag;
  wire [SLICES-1:0]           ig_res_hit;
  wire [SLICES*VP_W-1:0]      ig_res_vp;
  wire [SLICES-1:0]           eg_res_valid;
  wire [SLICES-1:0]           eg_res_hit;
  wire [SLICES*64-1:0]        eg_res_etag;
  wire [SLICES*LAG_W-1:0]     eg_res_lag;
  wire                        ahb_hreadyout;
  wire                        ahb_hresp;
  wire [31:0]                 ahb_hrdata;
  wire                        ahb_irq;
  wire [TOP_SCAN_CHAINS-1:0]  scan_out;

  epm_top dut (
    .core_clk      (core_clk),
    .fabric_clk    (fabric_clk),
    .core_rst_n    (core_rst_n),
    .fabric_rst_n  (fabric_rst_n),
    .ig_valid      (ig_valid),
    .ig_tag        (ig_tag),
    .ig_port       (ig_port),
    .ig_grp        (ig_grp),
    .ig_ecid       (ig_ecid),
    .ig_res_valid  (ig_res_valid),
    .ig_res_tag    (ig_res_tag),
    .ig_res_hit    (ig_res_hit),
    .ig_res_vp     (ig_res_vp),
    .eg_valid      (eg_valid),
    .eg_vp         (eg_vp),
    .eg_src_ecid   (eg_src_ecid),
    .eg_pcp        (eg_pcp),
    .eg_dei        (eg_dei),
    .eg_res_valid  (eg_res_valid),
    .eg_res_hit    (eg_res_hit),
    .eg_res_etag   (eg_res_etag),
    .eg_res_lag    (eg_res_lag),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (3'd0),
    .ahb_hprot     (4'd0),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // pipe traffic, through every reset
  int cycle = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    for (int pipe = 0; pipe < SLICES; pipe++) begin
      ig_valid[pipe] <= cycle % 16 != 15;
      ig_tag[pipe*TAG_W +: TAG_W] <= TAG_W'(cycle);
      ig_port[pipe*PORT_W +: PORT_W] <= PORT_W'(pipe);
      ig_grp[pipe*GRP_W +: GRP_W] <= GRP_W'(cycle);
      ig_ecid[pipe*ECID_W +: ECID_W] <= ECID_W'(cycle * 7 + pipe);
      eg_valid[pipe] <= cycle % 16 != 7;
      eg_vp[pipe*VP_W +: VP_W] <= VP_W'(cycle * 5 + pipe);
      eg_src_ecid[pipe*ECID_W +: ECID_W] <= ECID_W'(cycle);
      eg_pcp[pipe*3 +: 3] <= 3'(cycle);
      eg_dei[pipe] <= cycle[0];
    end
  end

  // AHB reads, one bus master on its own slave
  logic [15:0] read_address [5] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_CONTROL, ADDRESS_FREE_COUNT, ADDRESS_EVENT_HEAD0};
  int read_index = 0;
  logic data_phase = 1'b0;

  assign ahb_hready = ahb_hreadyout;

  always @(posedge fabric_clk or negedge fabric_rst_n) begin
    if (!fabric_rst_n) begin
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      data_phase <= 1'b0;
    end else if (ahb_hreadyout) begin
      data_phase <= ahb_htrans == 2'b10;
      ahb_hsel <= 1'b1;
      ahb_htrans <= ahb_htrans == 2'b10 ? 2'b00 : 2'b10;
      ahb_haddr <= read_address[read_index];
      read_index <= (read_index + 1) % 5;
    end
  end

  // checks, half a cycle after each edge
  int core_edges_since_release = 0;
  int fabric_edges_since_release = 0;
  logic core_checked = 1'b0;
  logic fabric_checked = 1'b0;

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= 20) begin
      $display("X on %s at %0.2f ns (%s): %s", name, $realtime, phase, value);
    end
  endtask

  always @(posedge core_clk) begin
    core_edges_since_release <= core_rst_n ? core_edges_since_release + 1 : 0;
  end

  always @(posedge fabric_clk) begin
    fabric_edges_since_release <= fabric_rst_n ? fabric_edges_since_release + 1 : 0;
  end

  // Checking starts at the release latency after power-on and then never stops,
  // since a reset of one domain must leave every output known.
  // Icarus 13 gives $isunknown of some wide concatenations as 1, so an unknown bit is found by reduction instead.
  always @(negedge core_clk) begin
    if (core_edges_since_release >= 4) core_checked = 1'b1;
    if (core_checked) begin
      if (^ig_res_valid === 1'bx) report("ig_res_valid", $sformatf("%b", ig_res_valid));
      if (^eg_res_valid === 1'bx) report("eg_res_valid", $sformatf("%b", eg_res_valid));
      if (^scan_out === 1'bx) report("scan_out", $sformatf("%b", scan_out));
      for (int pipe = 0; pipe < SLICES; pipe++) begin
        if (ig_res_valid[pipe] === 1'b1 && ^{ig_res_tag[pipe*TAG_W +: TAG_W], ig_res_hit[pipe], ig_res_vp[pipe*VP_W +: VP_W]} === 1'bx) begin
          report($sformatf("ingress result of pipe %0d (tag, hit, vp)", pipe),
                 $sformatf("%b %b %b", ig_res_tag[pipe*TAG_W +: TAG_W], ig_res_hit[pipe], ig_res_vp[pipe*VP_W +: VP_W]));
        end
        if (eg_res_valid[pipe] === 1'b1 && ^{eg_res_hit[pipe], eg_res_etag[pipe*64 +: 64], eg_res_lag[pipe*LAG_W +: LAG_W]} === 1'bx) begin
          report($sformatf("egress result of pipe %0d (hit, etag, lag)", pipe),
                 $sformatf("%b %h %b", eg_res_hit[pipe], eg_res_etag[pipe*64 +: 64], eg_res_lag[pipe*LAG_W +: LAG_W]));
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_edges_since_release >= 3) fabric_checked = 1'b1;
    if (fabric_checked) begin
      if (^ahb_hreadyout === 1'bx) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if (^ahb_hresp === 1'bx) report("ahb_hresp", $sformatf("%b", ahb_hresp));
      if (^ahb_irq === 1'bx) report("ahb_irq", $sformatf("%b", ahb_irq));
      if (data_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ^ahb_hrdata === 1'bx) begin
        report("ahb_hrdata of an OKAY read", $sformatf("%h", ahb_hrdata));
      end
    end
  end

  // resets: both, then the core alone, then the fabric alone
  initial begin
    #40.3;
    core_rst_n = 1'b1;
    fabric_rst_n = 1'b1;
    #600;

    phase = "core reset alone";
    core_rst_n = 1'b0;
    #20.2;
    core_rst_n = 1'b1;
    #600;

    phase = "fabric reset alone";
    fabric_rst_n = 1'b0;
    #20.6;
    fabric_rst_n = 1'b1;
    #400;

    if (!core_checked || !fabric_checked) begin
      $display("XCHECK FAIL: a domain never reached its release latency");
    end else if (failures > 0) begin
      $display("XCHECK FAIL: %0d unknown outputs", failures);
    end else begin
      $display("XCHECK PASS: control outputs and valid results known after each reset");
    end
    $finish;
  end

endmodule
