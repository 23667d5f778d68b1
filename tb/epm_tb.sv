// Self-checking testbench of epm_top, one scenario for each +test run
`timescale 1ns / 1ps

module epm_tb;

  import epm_pkg::*;
  import epm_ref_pkg::*;

  localparam longint NEVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // clocks and resets
  real core_period;
  real fabric_period;
  logic core_clk;
  logic fabric_clk;
  logic core_rst_n;
  logic fabric_rst_n;

  // pipes
  logic [SLICES-1:0] ig_valid;
  logic [SLICES*TAG_W-1:0] ig_tag;
  logic [SLICES*PORT_W-1:0] ig_port;
  logic [SLICES*GRP_W-1:0] ig_grp;
  logic [SLICES*ECID_W-1:0] ig_ecid;
  logic [SLICES-1:0] ig_res_valid;
  logic [SLICES*TAG_W-1:0] ig_res_tag;
  logic [SLICES-1:0] ig_res_hit;
  logic [SLICES*VP_W-1:0] ig_res_vp;
  logic [SLICES-1:0] eg_valid;
  logic [SLICES*VP_W-1:0] eg_vp;
  logic [SLICES*ECID_W-1:0] eg_src_ecid;
  logic [SLICES*3-1:0] eg_pcp;
  logic [SLICES-1:0] eg_dei;
  logic [SLICES-1:0] eg_res_valid;
  logic [SLICES-1:0] eg_res_hit;
  logic [SLICES*64-1:0] eg_res_etag;
  logic [SLICES*LAG_W-1:0] eg_res_lag;

  // AHB-Lite
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic ahb_irq;

  // test
  logic scan_en;
  logic scan_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_irq       (ahb_irq),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks, fabric_clk offset by a fraction of a core cycle
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    fabric_period = 4.0 * core_period;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // fabric_stretch lengthens the high phase that begins at the next rising edge (shift_fabric_phase)
  real fabric_stretch = 0.0;
  initial begin
    fabric_clk = 1'b0;
    #(0.37 * core_period + 0.01);
    forever begin
      #(fabric_period / 2.0) fabric_clk = 1'b1;
      #(fabric_period / 2.0 + fabric_stretch) fabric_clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint watchdog_limit = 60000;

  always @(posedge core_clk) cycle <= cycle + 1;

  // failures
  int failures = 0;
  int failure_limit = 5;
  string test_name;
  bit trace = $test$plusargs("trace");

  function automatic void fail(input string message);
    failures++;
    $display("MISMATCH at %0t ps, cycle %0d, test %s: %s", $time, cycle, test_name, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Model state

  logic [6:0] port_lag [SLICES][64];
  bit port_enabled [SLICES][64];
  logic [7:0] lag_mask [128];
  bit learning_on;
  bit tables_ready;

  // results that a slice may give for a key: old before the change, new after it
  typedef struct {
    int old_vp;
    int new_vp;
    bit switched;
    longint closed;
    bit unchecked;
  } lookup_expect_t;

  typedef struct {
    logic [31:0] old_entry;
    logic [31:0] new_entry;
    bit switched;
    longint closed;
  } binding_expect_t;

  lookup_expect_t lookup_expect [longint];
  binding_expect_t binding_expect [longint];

  int key_vp [int];
  logic [7:0] key_slices [int];
  logic [7:0] sent_slices [int];
  int vp_owner [int];
  int tentative_vp [int];
  int tentative_owner [int];
  bit no_learn [int];
  bit keep_key [int];
  int free_model [$];
  int next_vp;
  int next_ecid;

  ingress_table tables [SLICES];

  // events seen by the bench
  event_t events_seen [$];
  int event_totals [8];
  int learned_events [int];
  int aged_events [int];
  longint aged_cycle [int];

  function automatic longint slice_key(input int slice, input int key);
    return (longint'(slice) << 32) | longint'(unsigned'(key));
  endfunction

  function automatic lookup_expect_t lookup_expect_of(input int slice, input int key);
    lookup_expect_t stable;
    if (lookup_expect.exists(slice_key(slice, key))) return lookup_expect[slice_key(slice, key)];
    stable.old_vp = MISS;
    stable.new_vp = MISS;
    stable.switched = 0;
    stable.closed = 0;
    stable.unchecked = 0;
    return stable;
  endfunction

  function automatic int lookup_now(input lookup_expect_t state);
    return (state.switched || state.closed < NEVER) ? state.new_vp : state.old_vp;
  endfunction

  function automatic void open_lookup(input int slice, input int key, input int new_vp);
    lookup_expect_t state;
    state = lookup_expect_of(slice, key);
    state.old_vp = lookup_now(state);
    state.new_vp = new_vp;
    state.switched = 0;
    state.closed = NEVER;
    lookup_expect[slice_key(slice, key)] = state;
  endfunction

  function automatic void close_lookup(input int slice, input int key, input int new_vp);
    lookup_expect_t state;
    state = lookup_expect_of(slice, key);
    if (state.closed < NEVER) state.old_vp = lookup_now(state);
    if (state.closed < NEVER) state.switched = 0;
    state.new_vp = new_vp;
    state.closed = cycle;
    lookup_expect[slice_key(slice, key)] = state;
  endfunction

  function automatic void uncheck_lookup(input int slice, input int key);
    lookup_expect_t state;
    state = lookup_expect_of(slice, key);
    state.unchecked = 1;
    lookup_expect[slice_key(slice, key)] = state;
  endfunction

  function automatic binding_expect_t binding_expect_of(input int slice, input int vp);
    binding_expect_t stable;
    if (binding_expect.exists(slice_key(slice, vp))) return binding_expect[slice_key(slice, vp)];
    stable.old_entry = '0;
    stable.new_entry = '0;
    stable.switched = 0;
    stable.closed = 0;
    return stable;
  endfunction

  function automatic logic [31:0] binding_now(input binding_expect_t state);
    return (state.switched || state.closed < NEVER) ? state.new_entry : state.old_entry;
  endfunction

  function automatic void open_binding(input int slice, input int vp, input logic [31:0] entry);
    binding_expect_t state;
    state = binding_expect_of(slice, vp);
    state.old_entry = binding_now(state);
    state.new_entry = entry;
    state.switched = 0;
    state.closed = NEVER;
    binding_expect[slice_key(slice, vp)] = state;
  endfunction

  function automatic void close_binding(input int slice, input int vp, input logic [31:0] entry);
    binding_expect_t state;
    state = binding_expect_of(slice, vp);
    if (state.closed < NEVER) state.old_entry = binding_now(state);
    if (state.closed < NEVER) state.switched = 0;
    state.new_entry = entry;
    state.closed = cycle;
    binding_expect[slice_key(slice, vp)] = state;
  endfunction

  // core reset clears every table, list, mask and queue
  function automatic void model_core_reset();
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < 64; port++) begin
        port_lag[slice][port] = '0;
        port_enabled[slice][port] = 0;
      end
      tables[slice].clear();
    end
    for (int lag = 0; lag < 128; lag++) lag_mask[lag] = '0;
    learning_on = 1;
    tables_ready = 0;
    lookup_expect.delete();
    binding_expect.delete();
    key_vp.delete();
    key_slices.delete();
    sent_slices.delete();
    vp_owner.delete();
    tentative_vp.delete();
    tentative_owner.delete();
    learned_events.delete();
    aged_events.delete();
    free_model.delete();
  endfunction

  function automatic int fresh_key(input int lag);
    int ecid;
    next_ecid++;
    ecid = (next_ecid * 40503 + 977) % (1 << 20);
    return int'(make_key(lag[6:0], next_ecid[1:0], ecid[19:0]));
  endfunction

  // Pipe drivers and checkers

  typedef struct {
    logic [5:0] port;
    logic [1:0] grp;
    logic [19:0] ecid;
  } lookup_t;

  typedef struct {
    logic [11:0] vp;
    logic [19:0] source_ecid;
    logic [2:0] pcp;
    logic dei;
  } binding_t;

  typedef struct {
    logic [7:0] tag;
    int key;
    bit enabled;
    longint accepted;
  } lookup_flight_t;

  typedef struct {
    binding_t request;
    longint accepted;
  } binding_flight_t;

  bit ig_on [SLICES];
  bit eg_on [SLICES];
  bit ig_every_cycle [SLICES];
  bit eg_every_cycle [SLICES];
  lookup_t ig_script [SLICES][$];
  lookup_t ig_flows [SLICES][$];
  binding_t eg_script [SLICES][$];
  int eg_flows [SLICES][$];
  logic [7:0] ig_next_tag [SLICES];
  lookup_flight_t ig_flight [SLICES][$];
  binding_flight_t eg_flight [SLICES][$];

  longint accept_from = NEVER;
  longint results_ignored_until = NEVER;

  // measurement
  longint window_start = NEVER;
  longint window_end = NEVER;
  int ig_window_count [SLICES];
  int eg_window_count [SLICES];
  int ig_latency_max = 0;
  int eg_latency_max = 0;
  int ig_results = 0;
  int eg_results = 0;
  int hits_seen [SLICES];
  int misses_seen [SLICES];
  int learned_from [SLICES];
  longint last_ig_accept [SLICES];

  function automatic bit pipe_slot_free(input int pipe, input longint slot);
    return ((slot + 5 * pipe) % 16) != 0;
  endfunction

  function automatic int lookup_key(input int slice, input lookup_t request);
    return int'(make_key(port_lag[slice][request.port], request.grp, request.ecid));
  endfunction

  // learning starts on a miss of an enabled port in the key's LAG
  function automatic void note_lookup(input int slice, input int key);
    logic [7:0] mask;
    lookup_expect_t state;
    sent_slices[key] = (sent_slices.exists(key) ? sent_slices[key] : 8'h00) | (8'h01 << slice);
    if (!tables_ready || !learning_on || no_learn.exists(key)) return;
    mask = lag_mask[key_lag(key)];
    if (!mask[slice]) return;
    state = lookup_expect_of(slice, key);
    if (state.closed == NEVER || lookup_now(state) != MISS) return;
    for (int other = 0; other < SLICES; other++) begin
      if (mask[other] && !(key_slices.exists(key) && key_slices[key][other])) begin
        open_lookup(other, key, key_vp.exists(key) ? key_vp[key] : ANY_VP);
      end
    end
  endfunction

  function automatic bit vp_matches(input int expected, input int key, input bit hit, input int vp);
    if (expected == MISS) return !hit;
    if (!hit) return 0;
    if (expected != ANY_VP) return vp == expected;
    if (tentative_vp.exists(key)) return vp == tentative_vp[key];
    if (vp_owner.exists(vp) || tentative_owner.exists(vp)) return 0;
    foreach (free_model[index]) begin
      if (free_model[index] == vp) return 1;
    end
    return 0;
  endfunction

  function automatic void check_lookup(input int slice, input lookup_flight_t flight, input bit hit, input int vp);
    lookup_expect_t state;
    bit old_ok;
    bit new_ok;
    if (hit) hits_seen[slice]++;
    if (!hit && flight.enabled) misses_seen[slice]++;
    if (!hit && vp != 0) fail($sformatf("pipe %0d tag %0h: miss with VP %0h", slice, flight.tag, vp));
    if (!flight.enabled) begin
      if (hit) fail($sformatf("pipe %0d tag %0h: hit on a disabled port", slice, flight.tag));
      return;
    end
    state = lookup_expect_of(slice, flight.key);
    if (state.unchecked) return;
    old_ok = vp_matches(state.old_vp, flight.key, hit, vp);
    new_ok = vp_matches(state.new_vp, flight.key, hit, vp);
    if (flight.accepted > state.closed || state.switched) begin
      if (!new_ok) fail($sformatf("pipe %0d key %0h accepted at %0d: got hit %0b VP %0h, expected %s (changed by %0d)",
                                  slice, flight.key, flight.accepted, hit, vp,
                                  state.new_vp == MISS ? "a miss" : $sformatf("VP %0h", state.new_vp), state.closed));
    end else if (!old_ok && !new_ok) begin
      fail($sformatf("pipe %0d key %0h accepted at %0d: got hit %0b VP %0h, expected old %0d or new %0d",
                     slice, flight.key, flight.accepted, hit, vp, state.old_vp, state.new_vp));
    end else if (new_ok && !old_ok) begin
      state.switched = 1;
      if (state.new_vp == ANY_VP) begin
        tentative_vp[flight.key] = vp;
        tentative_owner[vp] = flight.key;
      end
      lookup_expect[slice_key(slice, flight.key)] = state;
    end
  endfunction

  function automatic void check_binding(input int slice, input binding_flight_t flight, input bit hit,
                                        input logic [63:0] tag, input logic [6:0] lag);
    binding_expect_t state;
    logic [31:0] entry;
    bit old_ok;
    bit new_ok;
    state = binding_expect_of(slice, flight.request.vp);
    entry = state.old_entry;
    old_ok = hit == entry[31] && tag == etag(entry, flight.request.source_ecid, flight.request.pcp, flight.request.dei)
             && lag == egress_lag(entry);
    entry = state.new_entry;
    new_ok = hit == entry[31] && tag == etag(entry, flight.request.source_ecid, flight.request.pcp, flight.request.dei)
             && lag == egress_lag(entry);
    if (flight.accepted > state.closed || state.switched) begin
      if (!new_ok) fail($sformatf("egress pipe %0d VP %0h accepted at %0d (written by %0d): got hit %0b E-TAG %016h LAG %0d, expected E-TAG %016h LAG %0d",
                                  slice, flight.request.vp, flight.accepted, state.closed, hit, tag, lag,
                                  etag(entry, flight.request.source_ecid, flight.request.pcp, flight.request.dei),
                                  egress_lag(entry)));
    end else if (!old_ok && !new_ok) begin
      fail($sformatf("egress pipe %0d VP %0h: got hit %0b E-TAG %016h, neither the old nor the new entry",
                     slice, flight.request.vp, hit, tag));
    end else if (new_ok && !old_ok) begin
      state.switched = 1;
      binding_expect[slice_key(slice, flight.request.vp)] = state;
    end
  endfunction

  // results are sampled half a cycle before the receiving edge
  function automatic void check_results();
    longint receiving;
    lookup_flight_t lookup_flight;
    binding_flight_t binding_flight;
    receiving = cycle + 1;
    for (int pipe = 0; pipe < SLICES; pipe++) begin
      if (receiving <= results_ignored_until) begin
        ig_flight[pipe].delete();
        eg_flight[pipe].delete();
        continue;
      end

      // ingress
      if (ig_res_valid[pipe] === 1'b1) begin
        if (ig_flight[pipe].size() == 0) begin
          fail($sformatf("pipe %0d: ingress result with no request", pipe));
        end else begin
          lookup_flight = ig_flight[pipe].pop_front();
          if (receiving - lookup_flight.accepted > ig_latency_max) ig_latency_max = int'(receiving - lookup_flight.accepted);
          if (receiving - lookup_flight.accepted != INGRESS_LATENCY)
            fail($sformatf("pipe %0d tag %0h: ingress latency %0d", pipe, lookup_flight.tag, receiving - lookup_flight.accepted));
          if (ig_res_tag[pipe*TAG_W +: TAG_W] !== lookup_flight.tag)
            fail($sformatf("pipe %0d: result tag %0h, expected %0h", pipe, ig_res_tag[pipe*TAG_W +: TAG_W], lookup_flight.tag));
          check_lookup(pipe, lookup_flight, ig_res_hit[pipe], int'(ig_res_vp[pipe*VP_W +: VP_W]));
          ig_results++;
          if (receiving >= window_start && receiving < window_end) ig_window_count[pipe]++;
        end
      end else if (ig_flight[pipe].size() > 0 && receiving - ig_flight[pipe][0].accepted >= INGRESS_LATENCY) begin
        fail($sformatf("pipe %0d tag %0h: no ingress result %0d cycles after the request", pipe,
                       ig_flight[pipe][0].tag, receiving - ig_flight[pipe][0].accepted));
        void'(ig_flight[pipe].pop_front());
      end

      // egress
      if (eg_res_valid[pipe] === 1'b1) begin
        if (eg_flight[pipe].size() == 0) begin
          fail($sformatf("pipe %0d: egress result with no request", pipe));
        end else begin
          binding_flight = eg_flight[pipe].pop_front();
          if (receiving - binding_flight.accepted > eg_latency_max) eg_latency_max = int'(receiving - binding_flight.accepted);
          if (receiving - binding_flight.accepted != EGRESS_LATENCY)
            fail($sformatf("pipe %0d VP %0h: egress latency %0d", pipe, binding_flight.request.vp, receiving - binding_flight.accepted));
          check_binding(pipe, binding_flight, eg_res_hit[pipe], eg_res_etag[pipe*64 +: 64], eg_res_lag[pipe*LAG_W +: LAG_W]);
          eg_results++;
          if (receiving >= window_start && receiving < window_end) eg_window_count[pipe]++;
        end
      end else if (eg_flight[pipe].size() > 0 && receiving - eg_flight[pipe][0].accepted >= EGRESS_LATENCY) begin
        fail($sformatf("pipe %0d VP %0h: no egress result %0d cycles after the request", pipe,
                       eg_flight[pipe][0].request.vp, receiving - eg_flight[pipe][0].accepted));
        void'(eg_flight[pipe].pop_front());
      end
    end
  endfunction

  function automatic void drive_requests();
    longint slot;
    lookup_t lookup;
    binding_t binding;
    lookup_flight_t lookup_flight;
    binding_flight_t binding_flight;
    bit send;
    int pick;
    slot = cycle + 1;
    for (int pipe = 0; pipe < SLICES; pipe++) begin

      // ingress
      send = 0;
      if (ig_on[pipe] && (ig_every_cycle[pipe] || pipe_slot_free(pipe, slot))) begin
        if (ig_script[pipe].size() > 0) begin
          lookup = ig_script[pipe].pop_front();
          send = 1;
        end else if (ig_flows[pipe].size() > 0) begin
          pick = $urandom_range(0, ig_flows[pipe].size() - 1);
          lookup = ig_flows[pipe][pick];
          send = 1;
        end
      end
      ig_valid[pipe] = send;
      if (send) begin
        ig_tag[pipe*TAG_W +: TAG_W] = ig_next_tag[pipe];
        ig_port[pipe*PORT_W +: PORT_W] = lookup.port;
        ig_grp[pipe*GRP_W +: GRP_W] = lookup.grp;
        ig_ecid[pipe*ECID_W +: ECID_W] = lookup.ecid;
        if (slot >= accept_from) begin
          lookup_flight.tag = ig_next_tag[pipe];
          lookup_flight.key = lookup_key(pipe, lookup);
          lookup_flight.enabled = port_enabled[pipe][lookup.port];
          lookup_flight.accepted = slot;
          ig_flight[pipe].push_back(lookup_flight);
          if (lookup_flight.enabled) note_lookup(pipe, lookup_flight.key);
          last_ig_accept[pipe] = slot;
        end
        ig_next_tag[pipe] = ig_next_tag[pipe] + 8'd1;
      end

      // egress
      send = 0;
      if (eg_on[pipe] && (eg_every_cycle[pipe] || pipe_slot_free(pipe, slot + 7))) begin
        if (eg_script[pipe].size() > 0) begin
          binding = eg_script[pipe].pop_front();
          send = 1;
        end else if (eg_flows[pipe].size() > 0) begin
          pick = $urandom_range(0, eg_flows[pipe].size() - 1);
          binding.vp = eg_flows[pipe][pick][11:0];
          binding.source_ecid = 20'($urandom);
          binding.pcp = 3'($urandom);
          binding.dei = 1'($urandom);
          send = 1;
        end
      end
      eg_valid[pipe] = send;
      if (send) begin
        eg_vp[pipe*VP_W +: VP_W] = binding.vp;
        eg_src_ecid[pipe*ECID_W +: ECID_W] = binding.source_ecid;
        eg_pcp[pipe*3 +: 3] = binding.pcp;
        eg_dei[pipe] = binding.dei;
        if (slot >= accept_from) begin
          binding_flight.request = binding;
          binding_flight.accepted = slot;
          eg_flight[pipe].push_back(binding_flight);
        end
      end
    end
  endfunction

  always @(negedge core_clk) begin
    check_results();
    drive_requests();
  end

  // AHB-Lite master, driven and sampled at the falling edge of fabric_clk

  bit ahb_waited;

  // one process owns the bus; callers hand it a transfer and wait
  // A chained request is two transfers, the second's address phase driven during the first's data
  // phase, so that the edge that ends the first's data phase takes it (AHB-Lite pipelining).
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
    logic [2:0] size;
    bit chained;
    bit write2;
    logic [15:0] address2;
    logic [31:0] data2;
  } ahb_request_t;

  ahb_request_t ahb_request;
  bit ahb_busy = 0;
  logic [31:0] ahb_read_data;
  bit ahb_error;
  logic [31:0] ahb_read_data2;
  bit ahb_error2;

  initial begin
    forever begin
      int waits;
      bit ready;
      bit response;
      bit first_error;
      wait (ahb_busy);

      // A caller may start on a core edge while fabric_clk is high, and an address phase
      // driven then would end before any rising edge samples it.
      if (fabric_clk !== 1'b0) @(negedge fabric_clk);
      waits = 0;
      ahb_waited = 0;
      while (ahb_hreadyout !== 1'b1) begin
        @(negedge fabric_clk);
        ahb_waited = 1;
        waits++;
        if (waits > 2000) begin
          fail($sformatf("AHB: hreadyout low for 2000 cycles before %0h", ahb_request.address));
          break;
        end
      end
      ahb_hsel = 1'b1;
      ahb_htrans = 2'b10;
      ahb_haddr = ahb_request.address;
      ahb_hwrite = ahb_request.write;
      ahb_hsize = ahb_request.size;
      @(negedge fabric_clk);
      if (ahb_request.chained) begin
        // the second address phase, held through the first's wait states
        ahb_haddr = ahb_request.address2;
        ahb_hwrite = ahb_request.write2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
      ahb_hwdata = ahb_request.write ? ahb_request.data : 32'h0;
      first_error = 0;
      waits = 0;
      forever begin
        #(0.01);
        ready = ahb_hreadyout;
        response = ahb_hresp;
        ahb_read_data = ahb_hrdata;
        if (ready) break;
        if (response) first_error = 1;
        @(negedge fabric_clk);
        waits++;
        if (waits > 2000) begin
          fail($sformatf("AHB: no response to %s %0h", ahb_request.write ? "write" : "read", ahb_request.address));
          break;
        end
      end
      ahb_error = response;
      if (response && !first_error) fail($sformatf("AHB: one-cycle ERROR response at %0h", ahb_request.address));
      if (trace) $display("AHB %s %0h data %0h error %0b at cycle %0d", ahb_request.write ? "write" : "read ",
                          ahb_request.address, ahb_request.write ? ahb_request.data : ahb_read_data, response, cycle);
      if (ahb_request.chained) begin
        @(negedge fabric_clk);
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_hwdata = ahb_request.write2 ? ahb_request.data2 : 32'h0;
        first_error = 0;
        waits = 0;
        forever begin
          #(0.01);
          ready = ahb_hreadyout;
          response = ahb_hresp;
          ahb_read_data2 = ahb_hrdata;
          if (ready) break;
          if (response) first_error = 1;
          @(negedge fabric_clk);
          waits++;
          if (waits > 2000) begin
            fail($sformatf("AHB: no response to chained %s %0h", ahb_request.write2 ? "write" : "read", ahb_request.address2));
            break;
          end
        end
        ahb_error2 = response;
        if (response && !first_error) fail($sformatf("AHB: one-cycle ERROR response at %0h", ahb_request.address2));
        if (trace) $display("AHB %s %0h data %0h error %0b at cycle %0d, chained", ahb_request.write2 ? "write" : "read ",
                            ahb_request.address2, ahb_request.write2 ? ahb_request.data2 : ahb_read_data2, response, cycle);
      end
      @(negedge fabric_clk);
      ahb_busy = 0;
    end
  end

  // called at a falling edge of fabric_clk; returns at one
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [2:0] size, output logic [31:0] read_data, output bit error);
    ahb_request.write = write;
    ahb_request.address = address;
    ahb_request.data = data;
    ahb_request.size = size;
    ahb_request.chained = 0;
    ahb_busy = 1;
    wait (!ahb_busy);
    read_data = ahb_read_data;
    error = ahb_error;
  endtask

  // Two word transfers back to back, the second's address phase taken at the edge that ends the
  // first's data phase.
  task automatic ahb_chained(input bit write, input logic [15:0] address, input logic [31:0] data,
                             input bit write2, input logic [15:0] address2, input logic [31:0] data2,
                             output logic [31:0] read_data, output bit error,
                             output logic [31:0] read_data2, output bit error2);
    ahb_request.write = write;
    ahb_request.address = address;
    ahb_request.data = data;
    ahb_request.size = 3'd2;
    ahb_request.chained = 1;
    ahb_request.write2 = write2;
    ahb_request.address2 = address2;
    ahb_request.data2 = data2;
    ahb_busy = 1;
    wait (!ahb_busy);
    read_data = ahb_read_data;
    error = ahb_error;
    read_data2 = ahb_read_data2;
    error2 = ahb_error2;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(0, address, 32'h0, 3'd2, data, error);
    if (error) fail($sformatf("AHB: read of %0h answered ERROR", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, 3'd2, unused, error);
    if (error) fail($sformatf("AHB: write of %0h to %0h answered ERROR", data, address));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size);
    logic [31:0] unused;
    bit error;
    ahb_transfer(write, address, 32'h0, size, unused, error);
    if (!error) fail($sformatf("AHB: %s of %0h size %0d answered OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s reads %0h (%0d), expected %0h (%0d)", name, data, data, expected, expected));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Commands and configuration

  typedef struct {
    logic [3:0] operation;
    logic [7:0] mask;
    logic [31:0] argument0;
    logic [31:0] argument1;
  } command_t;

  command_t command_request;
  bit command_running = 0;
  int command_result;
  logic [41:0] command_data;

  initial begin
    forever begin
      logic [31:0] status;
      logic [31:0] low;
      logic [31:0] high;
      int polls;
      wait (command_running);
      reg_write(REG_COMMAND_ARG0, command_request.argument0);
      reg_write(REG_COMMAND_ARG1, command_request.argument1);
      reg_write(REG_COMMAND, {16'h0, command_request.mask, 4'h0, command_request.operation});
      polls = 0;
      forever begin
        reg_read(REG_COMMAND_STATUS, status);
        if (!status[31]) break;
        polls++;
        if (polls > 2000) begin
          fail($sformatf("command %0d to mask %0h still busy", command_request.operation, command_request.mask));
          break;
        end
      end
      command_result = int'(status[2:0]);
      command_data = '0;
      if (command_request.operation inside {OP_READ_INGRESS, OP_READ_AGE, OP_READ_COUNTER, OP_READ_EGRESS}) begin
        reg_read(REG_COMMAND_DATA0, low);
        reg_read(REG_COMMAND_DATA1, high);
        command_data = {high[9:0], low};
      end
      command_running = 0;
    end
  end

  task automatic run_command(input logic [3:0] operation, input logic [7:0] mask, input logic [31:0] argument0,
                             input logic [31:0] argument1, output int result, output logic [41:0] data);
    command_request.operation = operation;
    command_request.mask = mask;
    command_request.argument0 = argument0;
    command_request.argument1 = argument1;
    command_running = 1;
    wait (!command_running);
    result = command_result;
    data = command_data;
  endtask

  task automatic command_ok(input logic [3:0] operation, input logic [7:0] mask, input logic [31:0] argument0,
                            input logic [31:0] argument1, output logic [41:0] data);
    int result;
    run_command(operation, mask, argument0, argument1, result, data);
    if (result != RESULT_DONE) fail($sformatf("command %0d to mask %0h ended with result %0d", operation, mask, result));
  endtask

  task automatic set_port(input logic [7:0] mask, input int port, input bit enable, input int lag);
    logic [41:0] unused;
    command_ok(OP_SET_PORT_LAG, mask, 32'(port), {24'h0, enable, lag[6:0]}, unused);
    for (int slice = 0; slice < SLICES; slice++) begin
      if (mask[slice]) begin
        port_lag[slice][port] = lag[6:0];
        port_enabled[slice][port] = enable;
      end
    end
  endtask

  task automatic set_lag_mask(input int lag, input logic [7:0] mask);
    reg_write(REG_LAG_MASK + 16'(4 * lag), {24'h0, mask});
    lag_mask[lag] = mask;
  endtask

  task automatic read_counter(input int slice, input int counter, output int value);
    logic [41:0] data;
    command_ok(OP_READ_COUNTER, 8'h01 << slice, 32'(counter), 32'h0, data);
    value = int'(data[31:0]);
  endtask

  task automatic push_vps(input int count);
    for (int index = 0; index < count; index++) begin
      reg_write(REG_FREE_PUSH, 32'(next_vp));
      free_model.push_back(next_vp);
      next_vp++;
    end
  endtask

  task automatic top_up_free_list();
    if (free_model.size() < 24) push_vps(FREE_LIST_DEPTH - free_model.size() - 8);
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_READY]) break;
      polls++;
      if (polls > 400) begin
        fail("STATUS.ready never rose after the core reset");
        break;
      end
    end
    tables_ready = 1;
  endtask

  // Events

  function automatic void handle_event(input event_t seen);
    logic [7:0] mask;
    int index;
    events_seen.push_back(seen);
    event_totals[seen.kind]++;
    mask = lag_mask[key_lag(seen.key)];
    case (seen.kind)
      EV_LEARNED: begin
        learned_events[seen.key] = (learned_events.exists(seen.key) ? learned_events[seen.key] : 0) + 1;
        learned_from[seen.slice]++;
        if (!mask[seen.slice]) fail($sformatf("LEARNED of key %0h from slice %0d outside its LAG mask %0h", seen.key, seen.slice, mask));
        if (!(sent_slices.exists(seen.key) && sent_slices[seen.key][seen.slice]))
          fail($sformatf("LEARNED of key %0h from slice %0d, which never looked it up", seen.key, seen.slice));
        if (seen.bound) begin
          if (!key_vp.exists(seen.key) || key_vp[seen.key] != seen.vp)
            fail($sformatf("LEARNED with bound for key %0h VP %0h, which no slice holds", seen.key, seen.vp));
          else if (key_slices[seen.key][seen.slice])
            fail($sformatf("LEARNED with bound for key %0h in slice %0d, which already held it", seen.key, seen.slice));
        end else begin
          if (key_vp.exists(seen.key)) fail($sformatf("second LEARNED of key %0h: VP %0h after VP %0h", seen.key, seen.vp, key_vp[seen.key]));
          if (vp_owner.exists(seen.vp)) fail($sformatf("VP %0h given to key %0h while held by key %0h", seen.vp, seen.key, vp_owner[seen.vp]));
          if (tentative_vp.exists(seen.key) && tentative_vp[seen.key] != seen.vp)
            fail($sformatf("LEARNED of key %0h with VP %0h, but lookups hit VP %0h", seen.key, seen.vp, tentative_vp[seen.key]));
          index = -1;
          foreach (free_model[position]) if (free_model[position] == seen.vp) index = position;
          if (index < 0) fail($sformatf("LEARNED of key %0h with VP %0h, which is not on the free list", seen.key, seen.vp));
          else free_model.delete(index);
          for (int slice = 0; slice < SLICES; slice++) close_binding(slice, seen.vp, egress_entry(seen.key));
        end
        if (tentative_vp.exists(seen.key)) begin
          tentative_owner.delete(tentative_vp[seen.key]);
          tentative_vp.delete(seen.key);
        end
        key_vp[seen.key] = seen.vp;
        vp_owner[seen.vp] = seen.key;
        key_slices[seen.key] = mask;
        for (int slice = 0; slice < SLICES; slice++) begin
          if (mask[slice]) begin
            int bank;
            close_lookup(slice, seen.key, seen.vp);
            void'(tables[slice].install(seen.key, seen.vp, bank));
          end
        end
      end
      EV_AGED_OUT: begin
        aged_events[seen.key] = (aged_events.exists(seen.key) ? aged_events[seen.key] : 0) + 1;
        aged_cycle[seen.key] = cycle;
        if (keep_key.exists(seen.key)) fail($sformatf("AGED_OUT of key %0h, which is hit", seen.key));
        if (!key_vp.exists(seen.key) || key_vp[seen.key] != seen.vp) begin
          fail($sformatf("AGED_OUT of key %0h VP %0h, which is not held", seen.key, seen.vp));
        end else begin
          for (int slice = 0; slice < SLICES; slice++) begin
            if (key_slices[seen.key][slice]) begin
              close_lookup(slice, seen.key, MISS);
              void'(tables[slice].delete(seen.key));
            end
          end
          vp_owner.delete(seen.vp);
          key_vp.delete(seen.key);
          key_slices.delete(seen.key);
        end
      end
      EV_INSTALL_FAILED: begin
        if (!seen.bound) begin
          index = -1;
          foreach (free_model[position]) if (free_model[position] == seen.vp) index = position;
          if (index < 0) fail($sformatf("INSTALL_FAILED of key %0h with VP %0h, which is not on the free list", seen.key, seen.vp));
          else free_model.delete(index);
        end
      end
      EV_WRONG_LAG: begin
        if (mask[seen.slice]) fail($sformatf("WRONG_LAG of key %0h from slice %0d, which is in mask %0h", seen.key, seen.slice, mask));
      end
      default: fail($sformatf("event of unknown type %0d", seen.kind));
    endcase
  endfunction

  bit draining = 0;

  initial begin
    forever begin
      logic [31:0] head0;
      logic [31:0] head1;
      wait (draining);
      forever begin
        reg_read(REG_EVENT_HEAD0, head0);
        if (!head0[31]) break;
        reg_read(REG_EVENT_HEAD1, head1);
        reg_write(REG_EVENT_POP, 32'h0);
        handle_event(decode_event(head0, head1));
      end
      draining = 0;
    end
  end

  task automatic drain_events();
    draining = 1;
    wait (!draining);
  endtask

  // Traffic

  function automatic lookup_t lookup_of(input int slice, input int key);
    lookup_t request;
    request.port = 6'd63;
    for (int port = 0; port < 64; port++) begin
      if (port_enabled[slice][port] && port_lag[slice][port] == key_lag(key)) begin
        request.port = port[5:0];
        break;
      end
    end
    request.grp = key_grp(key);
    request.ecid = key_ecid(key);
    return request;
  endfunction

  function automatic lookup_t disabled_lookup();
    lookup_t request;
    request.port = 6'd63;
    request.grp = 2'($urandom);
    request.ecid = 20'($urandom);
    return request;
  endfunction

  function automatic int first_slice(input logic [7:0] mask);
    for (int slice = 0; slice < SLICES; slice++) if (mask[slice]) return slice;
    return 0;
  endfunction

  task automatic stop_traffic();
    for (int pipe = 0; pipe < SLICES; pipe++) begin
      ig_on[pipe] = 0;
      eg_on[pipe] = 0;
      ig_every_cycle[pipe] = 0;
      eg_every_cycle[pipe] = 0;
      ig_flows[pipe].delete();
      eg_flows[pipe].delete();
    end
    wait_cycles(12);
    for (int pipe = 0; pipe < SLICES; pipe++) begin
      if (ig_flight[pipe].size() != 0 || eg_flight[pipe].size() != 0) fail($sformatf("pipe %0d: results still missing", pipe));
    end
  endtask

  // keys are learned when every one has its LEARNED event
  task automatic wait_learned(input int keys [$], input int limit_cycles);
    longint start;
    int missing;
    start = cycle;
    forever begin
      drain_events();
      missing = 0;
      foreach (keys[index]) if (!learned_events.exists(keys[index])) missing++;
      if (missing == 0) break;
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d of %0d keys not learned after %0d cycles", missing, keys.size(), limit_cycles));
        foreach (keys[index]) if (!learned_events.exists(keys[index])) $display("key %0h not learned", keys[index]);
        break;
      end
      wait_cycles(40);
    end
  endtask

  // Keys are learned in batches that the event queue holds, so that no LEARNED event is lost to
  // the slow AHB reads. Each key is looked up once on one slice of its LAG, and once more if missed.
  task automatic learn_keys(input int keys [$]);
    int batch [$];
    int sent [SLICES];
    while (keys.size() > 0) begin
      batch.delete();
      for (int slice = 0; slice < SLICES; slice++) sent[slice] = 0;
      while (keys.size() > 0 && batch.size() < EVENT_DEPTH / 2) batch.push_back(keys.pop_front());
      foreach (batch[index]) begin
        logic [7:0] mask;
        int slice;
        mask = lag_mask[key_lag(batch[index])];
        slice = first_slice(mask);
        for (int other = 0; other < SLICES; other++) if (mask[other] && sent[other] < sent[slice]) slice = other;
        sent[slice]++;
        ig_script[slice].push_back(lookup_of(slice, batch[index]));
        ig_on[slice] = 1;
      end
      top_up_free_list();
      wait_learned(batch, 1500);
    end
  endtask

  // lookups of a key on every slice of its LAG, as flows
  task automatic add_flow(input int key);
    logic [7:0] mask;
    mask = lag_mask[key_lag(key)];
    for (int slice = 0; slice < SLICES; slice++) begin
      if (mask[slice]) begin
        ig_flows[slice].push_back(lookup_of(slice, key));
        ig_on[slice] = 1;
      end
    end
  endtask

  function automatic lookup_t lookup_on_port(input int port, input int key);
    lookup_t request;
    request.port = port[5:0];
    request.grp = key_grp(key);
    request.ecid = key_ecid(key);
    return request;
  endfunction

  // software install in the model
  function automatic void install_model(input int key, input int vp);
    logic [7:0] mask;
    int bank;
    mask = lag_mask[key_lag(key)];
    for (int slice = 0; slice < SLICES; slice++) begin
      if (mask[slice]) begin
        close_lookup(slice, key, vp);
        void'(tables[slice].install(key, vp, bank));
      end
    end
    key_vp[key] = vp;
    key_slices[key] = mask;
    vp_owner[vp] = key;
  endfunction

  // Table checks

  // placement by the hashes
  task automatic check_placement(input int key);
    logic [41:0] read_data;
    int bank;
    int index;
    int slot;
    bit found;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!(key_slices.exists(key) && key_slices[key][slice])) continue;
      bank = tables[slice].locate(key, index, slot);
      if (bank < 0) begin
        fail($sformatf("bench: key %0h not in the model of slice %0d", key, slice));
        continue;
      end

      // Any free slot may take the key, so the model's slot is read first.
      found = 0;
      for (int offset = 0; offset < 3 && !found; offset++) begin
        command_ok(OP_READ_INGRESS, 8'h01 << slice, 32'(ingress_address(bank, index, (slot + offset) % 3)), 32'h0, read_data);
        found = read_data == ingress_entry(key, key_vp[key]);
      end
      if (!found) fail($sformatf("slice %0d: key %0h not in bank %0d bucket %0h", slice, key, bank, index));
    end
  endtask

  // half age word
  task automatic check_age_half(input int slice, input int word, input int half);
    logic [41:0] read_data;
    command_ok(OP_READ_AGE, 8'h01 << slice, 32'(word + 64 * half), 32'h0, read_data);
    if (!tables[slice].age_half_matches(word, half, read_data[31:0]))
      fail($sformatf("slice %0d age word %0d half %0d reads %08h", slice, word, half, read_data[31:0]));
  endtask

  // counters of every slice
  task automatic check_counters();
    int value;
    for (int slice = 0; slice < SLICES; slice++) begin
      read_counter(slice, COUNTER_QUEUE_DROP, value);
      if (value != 0) fail($sformatf("slice %0d counts %0d dropped misses", slice, value));
      read_counter(slice, COUNTER_LEARN_SENT, value);
      if (value < learned_from[slice] || value > misses_seen[slice])
        fail($sformatf("slice %0d counts %0d learn requests for %0d misses and %0d learned keys", slice, value,
                       misses_seen[slice], learned_from[slice]));
      read_counter(slice, COUNTER_EXPIRING_SENT, value);
      if (value != 0) fail($sformatf("slice %0d counts %0d expiring reports with the sweep stopped", slice, value));
      read_counter(slice, COUNTER_HITS, value);
      if (value != hits_seen[slice]) fail($sformatf("slice %0d counts %0d hits, the pipe gave %0d", slice, value, hits_seen[slice]));
    end
  endtask

  // Reset and bring-up

  task automatic assert_core_reset();
    #(0.3 * core_period);
    core_rst_n = 1'b0;
    accept_from = NEVER;
    results_ignored_until = cycle + 6;
    model_core_reset();
  endtask

  // the 4th rising edge after the release is the first to accept a request
  task automatic release_core_reset();
    @(negedge core_clk);
    #(0.2 * core_period);
    core_rst_n = 1'b1;
    accept_from = cycle + 4;
    results_ignored_until = cycle;
  endtask

  // core_rst_n low for exactly length rising edges, called at a rising edge
  task automatic pulse_core_reset(input int length);
    assert_core_reset();
    repeat (length) @(posedge core_clk);
    #(0.3 * core_period);
    core_rst_n = 1'b1;
    accept_from = cycle + 4;
    results_ignored_until = cycle;
  endtask

  task automatic standard_configuration();
    for (int slice = 0; slice < SLICES; slice++) set_lag_mask(slice + 1, 8'h01 << slice);
    set_lag_mask(10, 8'h03);
    set_lag_mask(12, 8'hFF);
    for (int slice = 0; slice < SLICES; slice++) set_port(8'h01 << slice, 0, 1, slice + 1);
    set_port(8'h03, 1, 1, 10);
    set_port(8'hFF, 2, 1, 12);
    begin
      logic [41:0] unused;
      command_ok(OP_SET_SWEEP, 8'hFF, 32'h0, 32'h0, unused);
    end
  endtask

  task automatic power_up();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ig_valid = '0;
    ig_tag = '0;
    ig_port = '0;
    ig_grp = '0;
    ig_ecid = '0;
    eg_valid = '0;
    eg_vp = '0;
    eg_src_ecid = '0;
    eg_pcp = '0;
    eg_dei = '0;
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) tables[slice] = new();
    model_core_reset();
    next_vp = 16;
    next_ecid = 0;
    #(10.3 * core_period);
    fabric_rst_n = 1'b1;
    wait_cycles(3);
    release_core_reset();
    @(negedge fabric_clk);
    wait_ready();
  endtask

  task automatic bring_up(input int vps);
    power_up();
    standard_configuration();
    push_vps(vps);
  endtask

  task automatic check_free_count();
    expect_register(REG_FREE_COUNT, 32'(free_model.size()), "FREE_COUNT");
  endtask

  bit event_drops_expected = 0;

  task automatic finish_test();
    stop_traffic();
    drain_events();
    check_free_count();
    if (!event_drops_expected) expect_register(REG_COUNT_EVENT_DROP, 32'h0, "COUNT_EVENT_DROP");
    $display("checked %0d lookups and %0d bindings, %0d events", ig_results, eg_results, events_seen.size());
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Runs

  // 15 of 16 cycles on every pipe, hits and misses mixed, bindings on learned VPs
  task automatic test_workload();
    int keys [$];
    int window_cycles;
    int worst_ig;
    int worst_eg;
    bring_up(FREE_LIST_DEPTH);
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int count = 0; count < 3; count++) keys.push_back(fresh_key(slice + 1));
    end
    for (int count = 0; count < 4; count++) keys.push_back(fresh_key(10));
    for (int count = 0; count < 6; count++) keys.push_back(fresh_key(12));
    learn_keys(keys);
    foreach (keys[index]) add_flow(keys[index]);
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_flows[slice].push_back(disabled_lookup());
      ig_flows[slice].push_back(disabled_lookup());
      ig_flows[slice].push_back(disabled_lookup());
      ig_flows[slice].push_back(lookup_of(slice, fresh_key(slice + 1)));
      foreach (keys[index]) if (key_vp.exists(keys[index])) eg_flows[slice].push_back(key_vp[keys[index]]);
      eg_flows[slice].push_back(4000 + slice);
      eg_flows[slice].push_back(4090);
      ig_on[slice] = 1;
      eg_on[slice] = 1;
    end

    // steady window of whole 16-cycle periods
    wait_cycles(64);
    window_cycles = 3200;
    window_start = ((cycle + 32) / 16) * 16;
    window_end = window_start + window_cycles;
    wait_cycles(window_cycles + 64);
    drain_events();
    stop_traffic();
    drain_events();
    worst_ig = ig_window_count[0];
    worst_eg = eg_window_count[0];
    for (int slice = 1; slice < SLICES; slice++) begin
      if (ig_window_count[slice] < worst_ig) worst_ig = ig_window_count[slice];
      if (eg_window_count[slice] < worst_eg) worst_eg = eg_window_count[slice];
    end
    $display("FIGURE ig_lookups_per_kcycle %0.2f", 1000.0 * worst_ig / window_cycles);
    $display("FIGURE eg_bindings_per_kcycle %0.2f", 1000.0 * worst_eg / window_cycles);
    $display("FIGURE ig_latency_cycles %0d", ig_latency_max);
    $display("FIGURE eg_latency_cycles %0d", eg_latency_max);
    if (worst_ig * 16 != window_cycles * 15) fail($sformatf("worst pipe gave %0d lookups in %0d cycles", worst_ig, window_cycles));
    if (worst_eg * 16 != window_cycles * 15) fail($sformatf("worst pipe gave %0d bindings in %0d cycles", worst_eg, window_cycles));
    if (event_totals[EV_LEARNED] != keys.size() + SLICES) fail($sformatf("%0d LEARNED events, expected %0d", event_totals[EV_LEARNED], keys.size() + SLICES));
    expect_register(REG_COUNT_LEARNED, 32'(event_totals[EV_LEARNED]), "COUNT_LEARNED");
    finish_test();
  endtask

  // bursts, interleaved new flows, one busy flow on two pipes, and a flood
  task automatic test_learn();
    int burst [$];
    int interleaved [$];
    int flood [$];
    int busy [$];
    int one [$];
    int value;
    logic [31:0] free_before;
    logic [31:0] free_after;
    bring_up(FREE_LIST_DEPTH);

    // PENDING_DEPTH new keys on three slices at once, one lookup each
    for (int slice = 3; slice < 6; slice++) begin
      for (int count = 0; count < PENDING_DEPTH; count++) begin
        burst.push_back(fresh_key(slice + 1));
        ig_script[slice].push_back(lookup_of(slice, burst[$]));
      end
      ig_on[slice] = 1;
    end
    wait_learned(burst, 4000);
    for (int slice = 3; slice < 6; slice++) begin
      read_counter(slice, COUNTER_QUEUE_DROP, value);
      if (value != 0) fail($sformatf("slice %0d dropped %0d misses of a burst of %0d", slice, value, PENDING_DEPTH));
    end

    // K1 K2 K1 K3 K1 K4, then K1 at line rate
    for (int count = 0; count < 4; count++) interleaved.push_back(fresh_key(3));
    for (int count = 1; count < 4; count++) begin
      ig_script[2].push_back(lookup_of(2, interleaved[0]));
      ig_script[2].push_back(lookup_of(2, interleaved[count]));
    end
    repeat (60) ig_script[2].push_back(lookup_of(2, interleaved[0]));
    ig_on[2] = 1;
    wait_learned(interleaved, 4000);
    read_counter(2, COUNTER_QUEUE_DROP, value);
    if (value != 0) fail($sformatf("slice 2 dropped %0d misses of interleaved new flows", value));

    // one new flow at line rate on both pipes of LAG 10
    wait_cycles(100);
    drain_events();
    reg_read(REG_FREE_COUNT, free_before);
    busy.push_back(fresh_key(10));
    add_flow(busy[0]);
    wait_learned(busy, 4000);
    wait_cycles(300);
    stop_traffic();
    drain_events();
    reg_read(REG_FREE_COUNT, free_after);
    if (free_after != free_before - 1) fail($sformatf("busy flow on two pipes took %0d VPs", free_before - free_after));
    if (learned_events[busy[0]] != 1) fail($sformatf("busy flow gave %0d LEARNED events", learned_events[busy[0]]));

    // flood: more new keys than the queues hold, on two pipes, until all are learned
    for (int slice = 4; slice < 6; slice++) begin
      for (int count = 0; count < PENDING_DEPTH + 4; count++) begin
        flood.push_back(fresh_key(slice + 1));
        ig_flows[slice].push_back(lookup_of(slice, flood[$]));
      end
      ig_on[slice] = 1;
    end
    top_up_free_list();
    wait_learned(flood, 20000);
    wait_cycles(100);

    // Slices 1 and 6 miss one key in the same cycle, and the last message came from slice 3, so
    // round-robin order puts slice 6 first.
    stop_traffic();
    set_lag_mask(30, 8'h42);
    set_port(8'h42, 4, 1, 30);
    top_up_free_list();
    one.push_back(fresh_key(4));
    learn_keys(one);
    wait_cycles(50);
    one.delete();
    one.push_back(fresh_key(30));
    ig_every_cycle[1] = 1;
    ig_every_cycle[6] = 1;
    ig_script[1].push_back(lookup_of(1, one[0]));
    ig_script[6].push_back(lookup_of(6, one[0]));
    ig_on[1] = 1;
    ig_on[6] = 1;
    wait_learned(one, 2000);
    if (events_seen[$].key != key_t'(one[0]) || events_seen[$].slice != 6)
      fail($sformatf("key missed by slices 1 and 6 learned from slice %0d", events_seen[$].slice));
    finish_learn_checks();
    finish_test();
  endtask

  task automatic finish_learn_checks();
    stop_traffic();
    drain_events();
    foreach (learned_events[key]) begin
      if (learned_events[key] != 1) fail($sformatf("key %0h learned %0d times", key, learned_events[key]));
    end
    expect_register(REG_COUNT_LEARNED, 32'(event_totals[EV_LEARNED]), "COUNT_LEARNED");
  endtask

  // age of the copy of a key in one slice, from its bucket's slots
  task automatic copy_age(input int slice, input int key, output logic [1:0] age, output bit found);
    logic [41:0] read_data;
    int bank;
    int index;
    int vp;
    found = 0;
    age = AGE_FREE;
    bank = tables[slice].find(key, vp);
    if (bank < 0) return;
    index = bank == 0 ? int'(bucket_index0(key)) : int'(bucket_index1(key));
    for (int slot = 0; slot < 3; slot++) begin
      command_ok(OP_READ_INGRESS, 8'h01 << slice, 32'(ingress_address(bank, index, slot)), 32'h0, read_data);
      if (read_data == ingress_entry(key, vp)) begin
        found = 1;
        command_ok(OP_READ_AGE, 8'h01 << slice, 32'(age_word(bank, index) + 64 * (age_bit(index, slot) / 32)), 32'h0, read_data);
        age = read_data[age_bit(index, slot) % 32 +: 2];
      end
    end
  endtask

  // a key of one slice whose buckets are both empty, its bank-0 bucket at one place of its age word
  function automatic int empty_bucket_key(input int slice, input int place);
    int key;
    forever begin
      key = fresh_key(slice + 1);
      if (bucket_index0(key) % 8 == place && tables[slice].used(0, int'(bucket_index0(key))) == 0
          && tables[slice].used(1, int'(bucket_index1(key))) == 0) return key;
    end
  endfunction

  // LAG-wide keys aging out over several sweep passes, one kept alive on one pipe
  task automatic test_aging();
    int kept;
    int idle [$];
    int burst [$];
    int relearn [$];
    int value;
    int all_keys [$];
    longint sweep_start;
    int swept_word [SLICES];
    int idle_word [int];
    logic [41:0] unused;
    bring_up(FREE_LIST_DEPTH);
    kept = fresh_key(10);
    idle.push_back(fresh_key(10));
    idle.push_back(fresh_key(12));
    for (int lag = 3; lag <= SLICES; lag++) if (lag != 7) idle.push_back(fresh_key(lag));
    all_keys = idle;
    all_keys.push_back(kept);
    learn_keys(all_keys);
    for (int slice = 0; slice < SLICES; slice++) begin
      int index;
      int slot;
      swept_word[slice] = tables[slice].locate(idle[1], index, slot) * 32 + index / 8;
    end
    foreach (idle[position]) begin
      logic [7:0] mask;
      int index;
      int slot;
      mask = lag_mask[key_lag(idle[position])];
      if ($countones(mask) == 1) idle_word[idle[position]] = tables[first_slice(mask)].locate(idle[position], index, slot) * 32 + index / 8;
    end
    keep_key[kept] = 1;
    ig_flows[0].push_back(lookup_of(0, kept));
    ig_on[0] = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (key_vp.exists(kept)) eg_flows[slice].push_back(key_vp[kept]);
      eg_on[slice] = 1;
    end

    // Lookups on disabled ports keep every pipe busy, so that the macros' read registers hold
    // other buckets when a report's bucket read is due, and a report that took stale data shows.
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_flows[slice].push_back(disabled_lookup());
      ig_on[slice] = 1;
    end

    // a pass of the sweep takes 64 words of 16 cycles
    command_ok(OP_SET_SWEEP, 8'hFF, 32'h0, 32'd16, unused);
    sweep_start = cycle;

    // a learn burst while the sweep runs
    wait_cycles(700);
    for (int count = 0; count < PENDING_DEPTH; count++) begin
      burst.push_back(fresh_key(7));
      ig_script[6].push_back(lookup_of(6, burst[$]));
    end
    ig_on[6] = 1;
    wait_learned(burst, 4000);
    read_counter(6, COUNTER_QUEUE_DROP, value);
    if (value != 0) fail($sformatf("slice 6 dropped %0d misses of a burst during the sweep", value));
    foreach (burst[index]) idle.push_back(burst[index]);

    // every idle key ages out once; the kept key never does
    forever begin
      int missing;
      drain_events();
      missing = 0;
      foreach (idle[index]) if (!aged_events.exists(idle[index])) missing++;
      if (missing == 0 && cycle - sweep_start > 4 * 64 * 16) break;
      if (cycle - sweep_start > 40000) begin
        fail($sformatf("%0d idle keys not aged out", missing));
        break;
      end
      wait_cycles(100);
    end
    foreach (aged_events[key]) begin
      if (aged_events[key] != 1) fail($sformatf("key %0h aged out %0d times", key, aged_events[key]));
    end

    // An idle copy expires on the second pass, so its key ages out before the third pass reaches its word.
    foreach (idle_word[key]) begin
      if (aged_cycle.exists(key) && aged_cycle[key] > sweep_start + (128 + idle_word[key]) * 16)
        fail($sformatf("key %0h of age word %0d aged out %0d cycles after the sweep started", key, idle_word[key],
                       aged_cycle[key] - sweep_start));
    end
    if (!key_vp.exists(kept)) fail("the key hit on one pipe of its LAG was removed");

    // The other pipe of the LAG still holds the kept key, and the top would keep it. Once the
    // last report has been answered, the idle copy is old.
    command_ok(OP_SET_SWEEP, 8'hFF, 32'h0, 32'h0, unused);
    wait_cycles(300);
    begin
      logic [1:0] ages [SLICES];
      logic [SLICES-1:0] found;
      for (int slice = 0; slice < SLICES; slice++) ages[slice] = AGE_FREE;
      found = '0;
      for (int slice = 0; slice < 2; slice++) copy_age(slice, kept, ages[slice], found[slice]);
      if (found != 2'b11) fail($sformatf("kept key found in slices %b of its LAG", found));
      if (ages[1] != AGE_OLD) fail($sformatf("kept key's idle copy has age %0d after the sweep stopped", ages[1]));
      if (aging_deletes(ages, found)) fail($sformatf("kept key's copies have ages %0d and %0d", ages[0], ages[1]));
    end

    // words after stepped ones
    for (int slice = 0; slice < SLICES; slice++) begin
      check_age_half(slice, (swept_word[slice] + 1) % 64, 0);
      check_age_half(slice, (swept_word[slice] + 1) % 64, 1);
    end
    for (int count = 0; count < 20; count++) ig_script[1].push_back(lookup_of(1, kept));
    ig_on[1] = 1;

    // an aged key is learned again with another VP
    relearn.push_back(idle[0]);
    learned_events.delete(idle[0]);
    ig_script[1].push_back(lookup_of(1, idle[0]));
    wait_learned(relearn, 4000);
    wait_cycles(50);
    age_in_slice_0(kept, idle[0]);
    age_out_of_step();
    finish_test();
  endtask

  // Only slice 0 sweeps, while pipe 0 hits a key at place 6, slot 0, of a bank-0 age word.
  task automatic age_in_slice_0(input int kept, input int relearned);
    int hot;
    int one [$];
    logic [1:0] age;
    bit found;
    logic [41:0] unused;
    hot = empty_bucket_key(0, 6);
    one.push_back(hot);
    learn_keys(one);
    keep_key[hot] = 1;
    keep_key[relearned] = 1;
    ig_flows[0].delete();
    ig_flows[0].push_back(lookup_of(0, hot));
    ig_flows[0].push_back(lookup_of(0, kept));
    ig_flows[1].push_back(lookup_of(1, relearned));
    ig_on[0] = 1;
    ig_on[1] = 1;

    // Two passes step the idle copy of the relearned key to expiring, and the top sets it back
    // to old while the hits on pipe 0 hold the age port.
    command_ok(OP_SET_SWEEP, 8'h01, 32'h0, 32'd16, unused);
    wait_cycles(2 * 64 * 16 + 200);
    command_ok(OP_SET_SWEEP, 8'h01, 32'h0, 32'h0, unused);
    wait_cycles(300);
    copy_age(0, relearned, age, found);
    if (!found || age != AGE_OLD) fail($sformatf("idle copy of a key hit in another slice has age %0d after two passes", age));
    ig_flows[0].push_back(lookup_of(0, relearned));
    age_bucket_pair(hot);
  endtask

  // Four keys of slice 0 share both buckets, so they take slots 0 and 1 of each bucket, at place
  // 3 of a bank-0 age word and place 6 of a bank-1 one. Each is reported once and ages out
  // within three passes, while pipe 0 hits every other key of the slice.
  task automatic age_bucket_pair(input int hot);
    int deltas [$];
    int group [$];
    int one [$];
    int base;
    int reports_before;
    int reports_after;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint sweep_start;
    logic [41:0] unused;

    // both hashes are linear, so these key bits move neither bucket
    for (int delta = 1; delta < (1 << 22) && deltas.size() < 3; delta++) begin
      if (bucket_index0(delta) == 0 && bucket_index1(delta) == 0) deltas.push_back(delta);
    end
    forever begin
      base = empty_bucket_key(0, 3);
      if (bucket_index1(base) % 8 == 6 && bucket_index0(base) / 8 != bucket_index0(hot) / 8) break;
    end
    group.push_back(base);
    foreach (deltas[index]) group.push_back(base ^ deltas[index]);

    // one at a time, so that the placement alternates between the banks
    foreach (group[index]) begin
      one.delete();
      one.push_back(group[index]);
      learn_keys(one);
    end
    drain_events();
    read_counter(0, COUNTER_EXPIRING_SENT, reports_before);
    reg_read(REG_COUNT_REPORT_DROP, drops_before);

    command_ok(OP_SET_SWEEP, 8'h01, 32'h0, 32'd16, unused);
    sweep_start = cycle;
    forever begin
      int missing;
      drain_events();
      missing = 0;
      foreach (group[index]) if (!aged_events.exists(group[index])) missing++;
      if (missing == 0) break;
      if (cycle - sweep_start > 3 * 64 * 16 + 400) begin
        fail($sformatf("%0d keys of the bucket pair not aged out after three passes", missing));
        break;
      end
      wait_cycles(100);
    end
    command_ok(OP_SET_SWEEP, 8'h01, 32'h0, 32'h0, unused);
    wait_cycles(100);

    // a dropped report is sent again on the next pass
    read_counter(0, COUNTER_EXPIRING_SENT, reports_after);
    reg_read(REG_COUNT_REPORT_DROP, drops_after);
    if (reports_after - reports_before < group.size()
        || reports_after - reports_before > group.size() + int'(drops_after - drops_before))
      fail($sformatf("slice 0 sent %0d expiring reports for %0d idle keys, with %0d dropped", reports_after - reports_before,
                     group.size(), drops_after - drops_before));
    check_age_half(0, age_word(0, int'(bucket_index0(base))), 0);
    check_age_half(0, age_word(1, int'(bucket_index1(base))), 1);
    check_age_half(0, age_word(0, int'(bucket_index0(hot))), 1);
  endtask

  // The sweeps of slices 0 and 1 run out of step: slice 0 starts first and its busy pipe delays
  // its report reads, while pipe 1 is idle. Neither copy of an idle key of LAG 10 is ever
  // expiring when the other slice reports it, yet the key must age out once, within two passes
  // of the later sweep. A key hit on pipe 0 alone stays. The second round starts slice 1 half a
  // pass later than the first, so that in one of the two rounds the slices visit the key's
  // word at least a quarter of a pass apart, whatever their word pointers were.
  task automatic age_out_of_step();
    localparam int PASS = 64 * 16;
    localparam int LIMIT = 2 * PASS + 400;
    int single;
    int idle_key;
    int keys [$];
    int bank [2];
    int index [2];
    int slot [2];
    int vp;
    longint first_start;
    longint second_start;
    logic [41:0] read_data;
    logic [41:0] unused;
    single = fresh_key(10);
    keys.push_back(single);
    learn_keys(keys);
    keep_key[single] = 1;
    ig_flows[0].push_back(lookup_of(0, single));
    ig_flows[1].delete();

    for (int round = 0; round < 2; round++) begin
      keys.delete();
      idle_key = fresh_key(10);
      keys.push_back(idle_key);
      learn_keys(keys);
      drain_events();
      vp = key_vp[idle_key];
      for (int slice = 0; slice < 2; slice++) bank[slice] = tables[slice].locate(idle_key, index[slice], slot[slice]);

      // Both copies are fresh from the install and stay so while the sweeps are stopped, so a
      // slice needs two visits of the word, a pass apart, to report the key.
      first_start = cycle;
      command_ok(OP_SET_SWEEP, 8'h01, 32'h0, 32'd16, unused);
      wait_cycles(64 + 512 * round);
      command_ok(OP_SET_SWEEP, 8'h02, 32'h0, 32'd16, unused);
      second_start = cycle;

      // Slice 1 steps its copy to old within a pass and reports it within two, and the top
      // deletes at the first report after that. The allowance covers the reports of the other
      // keys of the word, the exchange and the AHB read of the event.
      forever begin
        drain_events();
        if (aged_events.exists(idle_key) || cycle - second_start > LIMIT) break;
        wait_cycles(50);
      end
      if (!aged_events.exists(idle_key)) begin
        fail($sformatf("idle key %0h held in two slices with sweeps out of step not aged out %0d cycles after the later sweep started",
                       idle_key, cycle - second_start));
      end else if (aged_cycle[idle_key] - second_start > LIMIT || aged_cycle[idle_key] < first_start + PASS) begin
        fail($sformatf("idle key %0h aged out %0d cycles after the first sweep started and %0d after the later one",
                       idle_key, aged_cycle[idle_key] - first_start, aged_cycle[idle_key] - second_start));
      end
      if (trace && aged_events.exists(idle_key))
        $display("round %0d: aged out %0d cycles after the later sweep started", round, aged_cycle[idle_key] - second_start);

      // every copy gone, and no second event
      wait_cycles(200);
      command_ok(OP_SET_SWEEP, 8'h03, 32'h0, 32'h0, unused);
      wait_cycles(300);
      drain_events();
      if (aged_events.exists(idle_key) && aged_events[idle_key] != 1)
        fail($sformatf("idle key %0h aged out %0d times", idle_key, aged_events[idle_key]));
      for (int slice = 0; slice < 2; slice++) begin
        command_ok(OP_READ_INGRESS, 8'h01 << slice, 32'(ingress_address(bank[slice], index[slice], slot[slice])), 32'h0, read_data);
        if (read_data == ingress_entry(idle_key, vp)) fail($sformatf("slice %0d still holds aged key %0h", slice, idle_key));
      end
    end

    // the key hit on one pipe hits on the other too
    if (!key_vp.exists(single)) fail("a key hit on one pipe of its LAG was removed while the sweeps ran out of step");
    for (int count = 0; count < 8; count++) ig_script[1].push_back(lookup_of(1, single));
    wait_cycles(200);
  endtask

  // registers, commands, error responses, events and interrupt
  task automatic test_registers();
    logic [31:0] data;
    logic [41:0] read_data;
    int result;
    int key;
    int wrong [$];
    int bank;
    int index;
    int found;
    int value;
    int learn_sent;
    int busy_key;
    power_up();

    // reset values
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_CONTROL, 32'h1, "CONTROL");
    expect_register(REG_STATUS, 32'h9, "STATUS");
    expect_register(REG_FREE_COUNT, 32'h0, "FREE_COUNT");
    expect_register(REG_EVENT_COUNT, 32'h0, "EVENT_COUNT");
    reg_read(REG_EVENT_HEAD0, data);
    if (data[31]) fail("EVENT_HEAD0 valid with an empty queue");
    for (logic [15:0] address = REG_COUNT_DUPLICATE; address <= REG_COUNT_LEARNED; address += 4) begin
      expect_register(address, 32'h0, $sformatf("counter at %0h", address));
    end
    expect_register(REG_LAG_MASK, 32'h0, "LAG_MASK 0");
    expect_register(REG_LAG_MASK + 16'd508, 32'h0, "LAG_MASK 127");

    // error responses, with no effect
    expect_error(0, REG_ID, 3'd0);
    expect_error(0, REG_ID, 3'd1);
    expect_error(0, REG_ID, 3'd3);
    expect_error(1, REG_CONTROL, 3'd0);
    expect_error(1, REG_CONTROL, 3'd1);
    expect_error(0, 16'h0006, 3'd2);
    expect_error(1, 16'h0005, 3'd2);
    expect_error(1, 16'h0402, 3'd2);
    expect_error(0, 16'h003C, 3'd2);
    expect_error(0, 16'h0058, 3'd2);
    expect_error(0, 16'h0100, 3'd2);
    expect_error(0, 16'h03FC, 3'd2);
    expect_error(0, 16'h0600, 3'd2);
    expect_error(0, 16'hFFFC, 3'd2);
    expect_error(1, 16'h003C, 3'd2);
    expect_error(1, 16'h0600, 3'd2);
    expect_error(1, REG_ID, 3'd2);
    expect_error(1, REG_STATUS, 3'd2);
    expect_error(1, REG_FREE_COUNT, 3'd2);
    expect_error(1, REG_EVENT_COUNT, 3'd2);
    expect_error(1, REG_EVENT_HEAD0, 3'd2);
    expect_error(1, REG_EVENT_HEAD1, 3'd2);
    expect_error(1, REG_COMMAND_STATUS, 3'd2);
    expect_error(1, REG_COMMAND_DATA0, 3'd2);
    expect_error(1, REG_COMMAND_DATA1, 3'd2);
    expect_error(1, REG_COUNT_DUPLICATE, 3'd2);
    expect_error(1, REG_COUNT_LEARNED, 3'd2);
    expect_register(REG_CONTROL, 32'h1, "CONTROL after refused writes");
    expect_register(REG_LAG_MASK, 32'h0, "LAG_MASK 0 after a refused write");

    // read and write registers
    reg_write(REG_CONTROL, 32'h3);
    expect_register(REG_CONTROL, 32'h3, "CONTROL");
    reg_write(REG_CONTROL, 32'h1);
    reg_write(REG_COMMAND_ARG0, 32'hDEAD_BEEF);
    expect_register(REG_COMMAND_ARG0, 32'hDEAD_BEEF, "COMMAND_ARG0");
    reg_write(REG_COMMAND_ARG1, 32'h0000_BEEF);
    expect_register(REG_COMMAND_ARG1, 32'h0000_BEEF, "COMMAND_ARG1");
    reg_write(REG_LAG_MASK + 16'd20, 32'hA5);
    expect_register(REG_LAG_MASK + 16'd20, 32'hA5, "LAG_MASK 5");
    reg_write(REG_LAG_MASK + 16'd508, 32'h3C);
    expect_register(REG_LAG_MASK + 16'd508, 32'h3C, "LAG_MASK 127");
    reg_write(REG_LAG_MASK + 16'd508, 32'h0);

    // pipelined transfers: a write then a read of the same register, a read then a write, two
    // writes, two reads, and a refused write then a read; each pair ends as the two transfers
    // would one after the other
    begin
      logic [31:0] first_data;
      logic [31:0] second_data;
      bit first_error;
      bit second_error;
      ahb_chained(1, REG_COMMAND_ARG0, 32'h1234_5678, 0, REG_COMMAND_ARG0, 32'h0,
                  first_data, first_error, second_data, second_error);
      if (first_error || second_error || second_data !== 32'h1234_5678)
        fail($sformatf("chained write and read of COMMAND_ARG0: errors %0b %0b, read %0h", first_error, second_error, second_data));
      ahb_chained(0, REG_COMMAND_ARG0, 32'h0, 1, REG_COMMAND_ARG1, 32'h0000_00AB,
                  first_data, first_error, second_data, second_error);
      if (first_error || second_error || first_data !== 32'h1234_5678)
        fail($sformatf("chained read of COMMAND_ARG0 and write of COMMAND_ARG1: errors %0b %0b, read %0h", first_error, second_error, first_data));
      expect_register(REG_COMMAND_ARG1, 32'h0000_00AB, "COMMAND_ARG1 after a chained write");
      ahb_chained(1, REG_LAG_MASK + 16'd24, 32'h5A, 1, REG_LAG_MASK + 16'd28, 32'h3C,
                  first_data, first_error, second_data, second_error);
      if (first_error || second_error)
        fail($sformatf("chained writes of LAG_MASK 6 and 7: errors %0b %0b", first_error, second_error));
      ahb_chained(0, REG_LAG_MASK + 16'd24, 32'h0, 0, REG_LAG_MASK + 16'd28, 32'h0,
                  first_data, first_error, second_data, second_error);
      if (first_error || second_error || first_data !== 32'h5A || second_data !== 32'h3C)
        fail($sformatf("chained reads of LAG_MASK 6 and 7: errors %0b %0b, read %0h %0h", first_error, second_error, first_data, second_data));
      ahb_chained(1, REG_FREE_COUNT, 32'h7, 0, REG_CONTROL, 32'h0,
                  first_data, first_error, second_data, second_error);
      if (!first_error || second_error || second_data !== 32'h1)
        fail($sformatf("chained refused write and read of CONTROL: errors %0b %0b, read %0h", first_error, second_error, second_data));
      reg_write(REG_LAG_MASK + 16'd24, 32'h0);
      reg_write(REG_LAG_MASK + 16'd28, 32'h0);
      reg_write(REG_COMMAND_ARG0, 32'hDEAD_BEEF);
      reg_write(REG_COMMAND_ARG1, 32'h0000_BEEF);
    end

    // free list to full, then a refused push
    push_vps(FREE_LIST_DEPTH);
    expect_register(REG_FREE_COUNT, 32'(FREE_LIST_DEPTH), "FREE_COUNT when full");
    expect_register(REG_STATUS, 32'h11, "STATUS with a full free list");
    expect_error(1, REG_FREE_PUSH, 3'd2);
    expect_register(REG_FREE_COUNT, 32'(FREE_LIST_DEPTH), "FREE_COUNT after a refused push");

    // table commands
    standard_configuration();
    key = fresh_key(12);
    for (int slice = 0; slice < SLICES; slice++) open_lookup(slice, key, 12'h777);
    command_ok(OP_INSTALL, 8'h00, 32'(key), 32'h777, read_data);
    for (int slice = 0; slice < SLICES; slice++) begin
      close_lookup(slice, key, 12'h777);
      void'(tables[slice].install(key, 12'h777, bank));
    end
    key_vp[key] = 12'h777;
    key_slices[key] = 8'hFF;
    vp_owner[12'h777] = key;
    ig_script[0].push_back(lookup_of(0, key));
    ig_script[5].push_back(lookup_of(5, key));
    ig_on[0] = 1;
    ig_on[5] = 1;
    wait_cycles(20);

    // where the install went: bank 0 on a tie, any slot
    bank = tables[0].find(key, value);
    if (bank != 0) fail($sformatf("model placed the key in bank %0d", bank));
    index = int'(bucket_index0(key));
    found = 0;
    for (int slot = 0; slot < 3; slot++) begin
      command_ok(OP_READ_INGRESS, 8'h01, 32'(ingress_address(0, index, slot)), 32'h0, read_data);
      if (read_data == ingress_entry(key, 12'h777)) begin
        found++;
        command_ok(OP_READ_AGE, 8'h01, 32'(age_word(0, index) + 64 * (age_bit(index, slot) / 32)), 32'h0, read_data);
        if (read_data[age_bit(index, slot) % 32 +: 2] != AGE_FRESH)
          fail($sformatf("age of an installed entry is %0d", read_data[age_bit(index, slot) % 32 +: 2]));
      end else if (read_data != '0) begin
        fail($sformatf("slot %0d of bucket %0h reads %0h", slot, index, read_data));
      end
    end
    if (found != 1) begin
      fail($sformatf("installed entry found in %0d slots of bank 0 bucket %0h", found, index));
      for (int slot = 0; slot < 3; slot++) begin
        command_ok(OP_READ_INGRESS, 8'h01, 32'(ingress_address(1, int'(bucket_index1(key)), slot)), 32'h0, read_data);
        $display("bank 1 bucket %0h slot %0d reads %0h", bucket_index1(key), slot, read_data);
      end
    end
    ig_script[0].push_back(lookup_of(0, key));
    ig_script[5].push_back(lookup_of(5, key));
    wait_cycles(20);
    read_counter(0, COUNTER_HITS, value);
    if (value != hits_seen[0]) fail($sformatf("slice 0 counts %0d hits, the pipe gave %0d", value, hits_seen[0]));

    // egress write and read back
    command_ok(OP_EGRESS_WRITE, 8'hFF, egress_entry(key), 32'h777, read_data);
    for (int slice = 0; slice < SLICES; slice++) close_binding(slice, 12'h777, egress_entry(key));
    command_ok(OP_READ_EGRESS, 8'h80, 32'h777, 32'h0, read_data);
    if (read_data != 42'(egress_entry(key))) fail($sformatf("READ_EGRESS reads %0h", read_data));
    eg_flows[3].push_back(12'h777);
    eg_flows[3].push_back(12'h778);
    eg_on[3] = 1;
    wait_cycles(100);
    eg_on[3] = 0;

    // command while busy: pipe 0 never leaves a slot idle, so its install waits
    ig_flows[0].push_back(lookup_of(0, key));
    ig_every_cycle[0] = 1;
    ig_on[0] = 1;
    wait_cycles(20);
    busy_key = fresh_key(1);
    no_learn[busy_key] = 1;
    reg_write(REG_COMMAND_ARG0, 32'(busy_key));
    reg_write(REG_COMMAND_ARG1, 32'h700);
    reg_write(REG_COMMAND, {16'h0, 8'h00, 4'h0, OP_INSTALL});
    reg_read(REG_STATUS, data);
    if (!data[STATUS_COMMAND_BUSY]) fail("STATUS.command_busy low while an install waits");
    reg_read(REG_COMMAND_STATUS, data);
    if (!data[31]) fail("COMMAND_STATUS not busy while an install waits");
    expect_error(1, REG_COMMAND, 3'd2);
    ig_every_cycle[0] = 0;
    ig_flows[0].delete();
    begin
      int polls;
      polls = 0;
      forever begin
        reg_read(REG_COMMAND_STATUS, data);
        if (!data[31]) break;
        polls++;
        if (polls > 500) begin
          fail("install never finished after the pipe left idle slots");
          break;
        end
      end
    end
    if (data[2:0] != RESULT_DONE) fail($sformatf("install ended with result %0d", data[2:0]));

    // delete with learning off, then a second delete finds nothing
    reg_write(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0, "CONTROL with learning off");
    learning_on = 0;
    for (int slice = 0; slice < SLICES; slice++) open_lookup(slice, key, MISS);
    command_ok(OP_DELETE, 8'h00, 32'(key), 32'h0, read_data);
    for (int slice = 0; slice < SLICES; slice++) close_lookup(slice, key, MISS);
    ig_script[0].push_back(lookup_of(0, key));
    ig_script[5].push_back(lookup_of(5, key));
    run_command(OP_DELETE, 8'h00, 32'(key), 32'h0, result, read_data);
    if (result != RESULT_ABSENT) fail($sformatf("second DELETE ended with result %0d", result));
    for (int slot = 0; slot < 3; slot++) begin
      command_ok(OP_READ_INGRESS, 8'h01, 32'(ingress_address(0, index, slot)), 32'h0, read_data);
      if (read_data[41]) fail($sformatf("slot %0d still valid after DELETE", slot));
    end
    command_ok(OP_READ_AGE, 8'h01, 32'(age_word(0, index)), 32'h0, read_data);
    command_ok(OP_READ_AGE, 8'h01, 32'(age_word(0, index) + 64), 32'h0, read_data);
    reg_write(REG_CONTROL, 32'h1);
    learning_on = 1;
    key_vp.delete(key);
    key_slices.delete(key);
    vp_owner.delete(12'h777);

    // refused operations
    run_command(4'hA, 8'h01, 32'h0, 32'h0, result, read_data);
    if (result != RESULT_BAD_OPERATION) fail($sformatf("operation 10 ended with result %0d", result));
    run_command(OP_READ_COUNTER, 8'h00, 32'h0, 32'h0, result, read_data);
    if (result != RESULT_BAD_OPERATION) fail($sformatf("read with an empty mask ended with result %0d", result));

    // events: a pop of an empty queue, then more WRONG_LAG events than the queue holds
    reg_write(REG_EVENT_POP, 32'h0);
    expect_register(REG_EVENT_COUNT, 32'h0, "EVENT_COUNT after a pop of an empty queue");
    set_port(8'h04, 5, 1, 10);
    read_counter(2, COUNTER_LEARN_SENT, learn_sent);
    for (int count = 0; count < EVENT_DEPTH + 8; count++) begin
      wrong.push_back(fresh_key(10));
      no_learn[wrong[$]] = 1;
      ig_script[2].push_back(lookup_of(2, wrong[$]));
      repeat (7) ig_script[2].push_back(disabled_lookup());
    end
    ig_on[2] = 1;
    event_drops_expected = 1;
    wait_cycles(8 * (EVENT_DEPTH + 8) + 200);
    read_counter(2, COUNTER_LEARN_SENT, value);
    value = value - learn_sent;
    if (value != EVENT_DEPTH + 8) fail($sformatf("slice 2 sent %0d learn requests for %0d new keys", value, EVENT_DEPTH + 8));
    expect_register(REG_COUNT_WRONG_LAG, 32'(value), "COUNT_WRONG_LAG");
    expect_register(REG_EVENT_COUNT, 32'(EVENT_DEPTH), "EVENT_COUNT when full");
    expect_register(REG_COUNT_EVENT_DROP, 32'(value - EVENT_DEPTH), "COUNT_EVENT_DROP");
    expect_register(REG_STATUS, 32'h15, "STATUS with events and a full free list");

    // interrupt follows irq_enable and the queue
    #(10 * fabric_period);
    if (ahb_irq !== 1'b0) fail("ahb_irq high while irq_enable is low");
    reg_write(REG_CONTROL, 32'h3);
    #(4 * fabric_period);
    if (ahb_irq !== 1'b1) fail("ahb_irq low with irq_enable and queued events");
    for (int count = 0; count < EVENT_DEPTH; count++) begin
      logic [31:0] head0;
      logic [31:0] head1;
      event_t seen;
      reg_read(REG_EVENT_HEAD0, head0);
      reg_read(REG_EVENT_HEAD1, head1);
      reg_write(REG_EVENT_POP, 32'h0);
      seen = decode_event(head0, head1);
      if (!seen.valid || seen.kind != EV_WRONG_LAG || seen.slice != 2 || seen.key != key_t'(wrong[count]))
        fail($sformatf("event %0d: valid %0b type %0d slice %0d key %0h, expected WRONG_LAG of key %0h from slice 2",
                       count, seen.valid, seen.kind, seen.slice, seen.key, wrong[count]));
      events_seen.push_back(seen);
    end
    #(4 * fabric_period);
    if (ahb_irq !== 1'b0) fail("ahb_irq high with an empty queue");
    reg_read(REG_EVENT_HEAD0, data);
    if (data[31]) fail("EVENT_HEAD0 valid after the queue was emptied");
    reg_write(REG_CONTROL, 32'h1);
    finish_test();
  endtask

  // core reset alone in mid-traffic
  task automatic test_core_reset();
    int keys [$];
    logic [31:0] data;
    bit error;
    int polls;
    int ig_before;
    int eg_before;
    longint released;
    bring_up(32);
    for (int slice = 0; slice < SLICES; slice++) keys.push_back(fresh_key(slice + 1));
    keys.push_back(fresh_key(12));
    learn_keys(keys);
    foreach (keys[index]) add_flow(keys[index]);
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_flows[slice].push_back(disabled_lookup());
      foreach (keys[index]) if (key_vp.exists(keys[index])) eg_flows[slice].push_back(key_vp[keys[index]]);
      ig_on[slice] = 1;
      eg_on[slice] = 1;
    end
    for (int slice = 0; slice < SLICES; slice++) eg_flows[slice].push_back(4000 + slice);
    wait_cycles(300);

    // an AHB read cut by the core reset ends with ERROR
    @(negedge fabric_clk);
    fork
      begin
        ahb_transfer(0, REG_COUNT_LEARNED, 32'h0, 3'd2, data, error);
        if (!error) fail("AHB read cut by the core reset answered OKAY");
      end
      begin
        @(posedge fabric_clk);
        assert_core_reset();
      end
    join
    expect_register(REG_ID, ID_VALUE, "ID during the core reset");
    polls = 0;
    forever begin
      reg_read(REG_STATUS, data);
      if (data[STATUS_CORE_IN_RESET]) break;
      polls++;
      if (polls > 20) begin
        fail("STATUS.core_in_reset never rose");
        break;
      end
    end
    expect_error(0, REG_CONTROL, 3'd2);
    expect_error(1, REG_FREE_PUSH, 3'd2);
    expect_error(0, REG_LAG_MASK + 16'd4, 3'd2);
    wait_cycles(50);

    // requests on the 3rd edge give no result, those from the 4th do
    ig_before = ig_results;
    eg_before = eg_results;
    release_core_reset();
    released = cycle;
    wait_cycles(12);
    if (last_ig_accept[0] < accept_from) fail("bench: no lookup accepted after the core reset");
    polls = 0;
    forever begin
      ahb_transfer(0, REG_CONTROL, 32'h0, 3'd2, data, error);
      if (!error) break;
      polls++;
      if (polls > 40) begin
        fail("CONTROL still answers ERROR long after the core reset");
        break;
      end
    end
    if (data != 32'h1) fail($sformatf("CONTROL reads %0h after the core reset", data));
    if (ig_results == ig_before || eg_results == eg_before) fail("no results after the core reset");

    // An egress write started during the table clear waits for the egress credits, which the
    // slices grant only after their 256 clear cycles, and the bindings then get the new entry.
    begin
      logic [31:0] entry;
      logic [41:0] unused;
      entry = egress_entry(fresh_key(25));
      command_ok(OP_EGRESS_WRITE, 8'hFF, entry, 32'h3F0, unused);
      if (cycle < released + 256)
        fail($sformatf("egress write ended %0d cycles after the core reset, during the table clear", cycle - released));
      for (int slice = 0; slice < SLICES; slice++) begin
        close_binding(slice, 12'h3F0, entry);
        eg_flows[slice].push_back(12'h3F0);
      end
    end
    wait_ready();
    wait_cycles(50);
    stop_traffic();
    expect_register(REG_FREE_COUNT, 32'h0, "FREE_COUNT after the core reset");
    expect_register(REG_EVENT_COUNT, 32'h0, "EVENT_COUNT after the core reset");
    expect_register(REG_LAG_MASK + 16'd48, 32'h0, "LAG_MASK 12 after the core reset");
    short_core_resets();

    // then normal operation
    standard_configuration();
    push_vps(32);
    keys.delete();
    for (int slice = 0; slice < SLICES; slice++) keys.push_back(fresh_key(slice + 1));
    learn_keys(keys);
    foreach (keys[index]) add_flow(keys[index]);
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (keys[index]) if (key_vp.exists(keys[index])) eg_flows[slice].push_back(key_vp[keys[index]]);
      ig_on[slice] = 1;
      eg_on[slice] = 1;
    end
    wait_cycles(300);
    finish_test();
  endtask

  // Short core resets at every phase of an AHB write, and of a read, of a core register. A write
  // answered ERROR must have no effect. One answered OKAY was carried out either before the reset,
  // which then cleared it, or after the reset. Offsets count core cycles from the address phase to
  // the reset's fall, from where the reset ends 8 cycles before the address phase to well after the
  // transfer. The writes take turns over four registers whose effect can be read back, and the
  // reads over two that hold a nonzero value. Before each trial fabric_clk slips an eighth of a
  // core cycle against core_clk, so that the trials meet the two clocks at eight phases in turn.
  int fabric_phase = 0;

  // Lengthens one high phase of fabric_clk by an eighth of a core cycle. Called at a falling edge
  // of fabric_clk, and returns at one. The clock process reads the stretch as its rising edge
  // starts the high phase, before this task wakes on that edge and clears it.
  task automatic shift_fabric_phase();
    fabric_stretch = core_period / 8.0;
    @(posedge fabric_clk);
    fabric_stretch = 0.0;
    @(negedge fabric_clk);
    fabric_phase = (fabric_phase + 1) % 8;
  endtask

  task automatic short_core_resets();
    localparam int LONGEST = 10;
    localparam int EARLIEST_RELEASE = -8;
    localparam int LATEST = 24;
    localparam int READ_LENGTHS [3] = '{1, 4, 10};
    localparam int READ_LATEST = 20;
    localparam int LAG = 100;
    localparam logic [15:0] LAG_ADDRESS = REG_LAG_MASK + 16'(4 * LAG);
    localparam logic [11:0] PUSHED_VP = 12'hF00;
    int writes;
    int write_errors;
    int kept;
    int reads;
    int read_errors;
    logic [15:0] address;
    logic [15:0] shown_at;
    logic [31:0] data;
    logic [31:0] reset_value;
    logic [31:0] effect;
    logic [31:0] value;
    bit error;
    writes = 0;
    write_errors = 0;
    kept = 0;
    reads = 0;
    read_errors = 0;

    // about 70 cycles a trial
    watchdog_limit += 200 * (LATEST - EARLIEST_RELEASE + LONGEST + 1) * LONGEST;
    watchdog_limit += 200 * (READ_LATEST + 1) * $size(READ_LENGTHS);

    // writes
    for (int length = 1; length <= LONGEST; length++) begin
      for (int offset = EARLIEST_RELEASE - length; offset <= LATEST; offset++) begin
        case (writes % 4)
          0: begin
            address = REG_CONTROL;
            data = 32'h0;
            shown_at = REG_CONTROL;
            reset_value = 32'h1;
            effect = 32'h0;
          end
          1: begin
            address = REG_COMMAND_ARG0;
            data = 32'hC3A5_0000 | 32'(writes);
            shown_at = REG_COMMAND_ARG0;
            reset_value = 32'h0;
            effect = data;
          end
          2: begin
            address = LAG_ADDRESS;
            data = {24'h0, 8'h80 | 8'(writes)};
            shown_at = LAG_ADDRESS;
            reset_value = 32'h0;
            effect = data;
          end
          default: begin
            address = REG_FREE_PUSH;
            data = {20'h0, PUSHED_VP};
            shown_at = REG_FREE_COUNT;
            reset_value = 32'h0;
            effect = 32'h1;
          end
        endcase
        shift_fabric_phase();
        transfer_cut_by_core_reset(1, address, data, offset, length, value, error);
        read_after_core_reset(shown_at, value);
        if (trace) $display("core reset of %0d cycles at offset %0d, phase %0d: write of %0h to %0h error %0b, %0h reads %0h",
                            length, offset, fabric_phase, data, address, error, shown_at, value);
        writes++;
        if (error) write_errors++;
        if (error && value !== reset_value)
          fail($sformatf("write of %0h to %0h answered ERROR but carried out (%0h reads %0h), core reset of %0d cycles at offset %0d",
                         data, address, shown_at, value, length, offset));
        else if (value !== reset_value && value !== effect)
          fail($sformatf("write of %0h to %0h: %0h reads %0h, expected %0h or %0h, core reset of %0d cycles at offset %0d",
                         data, address, shown_at, value, reset_value, effect, length, offset));

        // back to the reset value, the pushed VP kept in the model
        if (value === effect && value !== reset_value) begin
          kept++;
          if (address == REG_FREE_PUSH) free_model.push_back(PUSHED_VP);
          else reg_write(address, reset_value);
        end
      end
    end

    // reads around the acknowledge, LAG_MASK set again after each reset
    foreach (READ_LENGTHS[index]) begin
      for (int offset = 0; offset <= READ_LATEST; offset++) begin
        if (reads % 2 == 0) begin
          address = REG_CONTROL;
          effect = 32'h1;
          reset_value = 32'h1;
        end else begin
          address = LAG_ADDRESS;
          effect = 32'h5A;
          reset_value = 32'h0;
          set_lag_mask(LAG, 8'h5A);
        end
        shift_fabric_phase();
        transfer_cut_by_core_reset(0, address, 32'h0, offset, READ_LENGTHS[index], data, error);
        read_after_core_reset(address, value);
        if (trace) $display("core reset of %0d cycles at offset %0d, phase %0d: read of %0h error %0b data %0h, then %0h",
                            READ_LENGTHS[index], offset, fabric_phase, address, error, data, value);
        reads++;
        if (error) read_errors++;
        if (!error && data !== effect && data !== reset_value)
          fail($sformatf("read of %0h answered OKAY with %0h, expected %0h or %0h, core reset of %0d cycles at offset %0d",
                         address, data, effect, reset_value, READ_LENGTHS[index], offset));
        if (value !== reset_value)
          fail($sformatf("%0h reads %0h after the core reset, expected %0h", address, value, reset_value));
      end
    end

    $display("core reset sweep: %0d writes, %0d answered ERROR, %0d OKAY (%0d carried out after the reset); %0d reads, %0d answered ERROR, %0d OKAY; %0d in the refused window; fabric_clk at 8 phases in turn",
             writes, write_errors, writes - write_errors, kept, reads, read_errors, reads - read_errors, refused_window_trials);
    if (write_errors == 0 || kept == 0 || writes - write_errors - kept == 0)
      fail("bench: the core reset sweep missed an outcome of the writes");
    if (refused_window_trials == 0) fail("bench: no transfer of the core reset sweep fell in the refused window");
    reg_read(REG_STATUS, value);
    if (value[STATUS_CORE_IN_RESET]) fail("STATUS.core_in_reset reads 1 after the core reset sweep");
    wait_ready();
  endtask

  // One AHB transfer with a core reset of length cycles that falls offset core cycles after its
  // address phase, where offset 0 is the first core edge after it. For an offset below -2 the
  // transfer starts one or two fabric cycles late, so that the reset can fall before it. Called
  // at a falling edge of fabric_clk, and returns at one.
  int refused_window_trials = 0;

  task automatic transfer_cut_by_core_reset(input bit write, input logic [15:0] address, input logic [31:0] data,
                                            input int offset, input int length, output logic [31:0] read_data,
                                            output bit error);
    realtime address_time;
    realtime fall_time;
    realtime fourth_edge;
    realtime refused_until;
    int lead;
    int measured;
    lead = offset < -2 ? (1 - offset) / 4 : 0;
    fork
      begin
        repeat (lead) @(negedge fabric_clk);
        ahb_transfer(write, address, data, 3'd2, read_data, error);
      end
      begin
        @(posedge fabric_clk iff (ahb_htrans == 2'b10));
        address_time = $realtime;
      end
      begin
        repeat (4 * lead + 3 + offset) @(posedge core_clk);
        fall_time = $realtime;
        pulse_core_reset(length);
        // the crossing's release at the 3rd core edge after the rise, and the release latency
        repeat (3) @(posedge core_clk);
        repeat (4) @(posedge fabric_clk);
        refused_until = $realtime;
      end
      begin
        @(negedge core_rst_n);
        repeat (4) @(posedge fabric_clk);
        fourth_edge = $realtime;
      end
    join
    @(negedge fabric_clk);
    measured = int'($floor((fall_time - address_time) / core_period));
    if (measured != offset) fail($sformatf("bench: core reset fell at offset %0d, %0d wanted", measured, offset));

    // The interface: from the 4th fabric edge after the fall until the release latency, a reset of
    // at least one fabric period refuses every transfer.
    if (length * core_period >= fabric_period && address_time >= fourth_edge && address_time < refused_until)
      refused_window_trials++;
    if (length * core_period >= fabric_period && address_time >= fourth_edge && address_time < refused_until && !error)
      fail($sformatf("%s of %0h answered OKAY with its address phase %0.2f ns after a core reset of %0d cycles fell, inside the refused window",
                     write ? "write" : "read", address, address_time - fall_time - 0.3 * core_period, length));
  endtask

  task automatic read_after_core_reset(input logic [15:0] address, output logic [31:0] data);
    bit error;
    int polls;
    polls = 0;
    forever begin
      ahb_transfer(0, address, 32'h0, 3'd2, data, error);
      if (!error) break;
      polls++;
      if (polls > 40) begin
        fail($sformatf("%0h still answers ERROR long after the core reset", address));
        break;
      end
    end
  endtask

  // fabric reset alone in mid-traffic
  task automatic test_fabric_reset();
    int keys [$];
    int late [$];
    logic [31:0] data;
    bit error;
    longint core_count;
    bring_up(32);
    for (int slice = 0; slice < SLICES; slice++) keys.push_back(fresh_key(slice + 1));
    keys.push_back(fresh_key(10));
    learn_keys(keys);
    foreach (keys[index]) add_flow(keys[index]);
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_flows[slice].push_back(disabled_lookup());
      foreach (keys[index]) if (key_vp.exists(keys[index])) eg_flows[slice].push_back(key_vp[keys[index]]);
      ig_on[slice] = 1;
      eg_on[slice] = 1;
    end
    reg_write(REG_CONTROL, 32'h3);
    wait_cycles(200);

    // learning goes on while the AHB side is in reset
    @(negedge fabric_clk);
    #(0.7);
    fabric_rst_n = 1'b0;
    core_count = ig_results;
    late.push_back(fresh_key(4));
    ig_script[3].push_back(lookup_of(3, late[0]));
    wait_cycles(400);
    if (ig_results == core_count) fail("no lookups during the fabric reset");

    // address phase on the 3rd rising edge after the release
    @(negedge fabric_clk);
    #(1.1);
    fabric_rst_n = 1'b1;
    @(negedge fabric_clk);
    @(negedge fabric_clk);
    ahb_transfer(0, REG_ID, 32'h0, 3'd2, data, error);
    if (ahb_waited) fail("AHB not ready at the 3rd edge after the fabric reset");
    if (error || data != ID_VALUE) fail($sformatf("first AHB read after the fabric reset: error %0b data %0h", error, data));
    expect_register(REG_CONTROL, 32'h3, "CONTROL after the fabric reset");
    expect_register(REG_LAG_MASK + 16'd40, 32'h3, "LAG_MASK 10 after the fabric reset");
    wait_learned(late, 2000);
    check_free_count();
    #(4 * fabric_period);
    if (ahb_irq !== 1'b0) fail("ahb_irq high with an empty queue");
    reg_write(REG_CONTROL, 32'h1);
    wait_cycles(200);
    finish_test();
  endtask

  // full buckets, empty free list, wrong LAG mask
  task automatic test_errors();
    int key;
    int collided [$];
    int one [$];
    int value;
    int vp;
    logic [31:0] data;
    logic [41:0] read_data;
    int found [2];
    power_up();
    standard_configuration();

    // empty free list: the request is dropped and counted
    expect_register(REG_STATUS, 32'h9, "STATUS with an empty free list");
    key = fresh_key(1);
    ig_script[0].push_back(lookup_of(0, key));
    ig_on[0] = 1;
    wait_cycles(600);
    expect_register(REG_COUNT_NO_VP, 32'h1, "COUNT_NO_VP");
    expect_register(REG_EVENT_COUNT, 32'h0, "EVENT_COUNT after a drop");
    push_vps(1);
    ig_script[0].push_back(lookup_of(0, key));
    one.push_back(key);
    wait_learned(one, 2000);
    push_vps(FREE_LIST_DEPTH - 1);

    // seven keys of one slice that share both buckets
    key = fresh_key(4);
    collided.push_back(key);
    for (int delta = 1; delta < (1 << 22) && collided.size() < 7; delta++) begin
      int candidate;
      candidate = key ^ delta;
      if (bucket_index0(candidate) == bucket_index0(key) && bucket_index1(candidate) == bucket_index1(key))
        collided.push_back(candidate);
    end
    if (collided.size() != 7) fail("bench: no seven keys share both buckets");
    for (int count = 0; count < 6; count++) begin
      one.delete();
      one.push_back(collided[count]);
      ig_script[3].push_back(lookup_of(3, collided[count]));
      ig_on[3] = 1;
      wait_learned(one, 2000);
    end

    // placement alternates, bank 0 on a tie
    found[0] = 0;
    found[1] = 0;
    for (int bank = 0; bank < 2; bank++) begin
      for (int slot = 0; slot < 3; slot++) begin
        int index;
        index = bank == 0 ? int'(bucket_index0(key)) : int'(bucket_index1(key));
        command_ok(OP_READ_INGRESS, 8'h08, 32'(ingress_address(bank, index, slot)), 32'h0, read_data);
        for (int count = 0; count < 6; count++) begin
          if (read_data == ingress_entry(collided[count], key_vp[collided[count]])) begin
            int model_bank;
            found[bank]++;
            model_bank = tables[3].find(collided[count], value);
            if (model_bank != bank) fail($sformatf("key %0h in bank %0d, the model has bank %0d", collided[count], bank, model_bank));
          end
        end
      end
    end
    if (found[0] != 3 || found[1] != 3) fail($sformatf("full buckets hold %0d and %0d of the six keys", found[0], found[1]));

    // the seventh fails, and its VP stays off the free list
    drain_events();
    reg_read(REG_FREE_COUNT, data);
    no_learn[collided[6]] = 1;
    ig_script[3].push_back(lookup_of(3, collided[6]));
    wait_cycles(400);
    drain_events();
    if (event_totals[EV_INSTALL_FAILED] != 1) begin
      fail($sformatf("%0d INSTALL_FAILED events for a key with full buckets", event_totals[EV_INSTALL_FAILED]));
    end else begin
      event_t failed;
      failed = events_seen[$];
      if (failed.kind != EV_INSTALL_FAILED || failed.key != key_t'(collided[6]) || failed.slice != 3 || failed.bound)
        fail($sformatf("INSTALL_FAILED: key %0h slice %0d bound %0b", failed.key, failed.slice, failed.bound));
    end
    expect_register(REG_FREE_COUNT, data - 1, "FREE_COUNT after a failed install");

    // wrong LAG mask: slice 5 is outside LAG 10
    set_port(8'h20, 7, 1, 10);
    key = fresh_key(10);
    no_learn[key] = 1;
    ig_script[5].push_back(lookup_of(5, key));
    ig_on[5] = 1;
    wait_cycles(200);
    drain_events();
    if (event_totals[EV_WRONG_LAG] != 1) fail($sformatf("%0d WRONG_LAG events", event_totals[EV_WRONG_LAG]));
    else if (events_seen[$].key != key_t'(key) || events_seen[$].slice != 5) fail("WRONG_LAG event with the wrong key or slice");
    expect_register(REG_COUNT_WRONG_LAG, 32'h1, "COUNT_WRONG_LAG");
    finish_test();
  endtask

  // egress words, writes under bindings, and a pipe that breaks the 15-in-16 rule
  task automatic test_egress();
    logic [41:0] read_data;
    logic [31:0] entries [4];
    logic [31:0] entry;
    bring_up(0);

    // four VPs of one word in turn, then read back from two slices
    for (int lane = 0; lane < 4; lane++) begin
      entries[lane] = egress_entry(fresh_key(20 + lane));
      command_ok(OP_EGRESS_WRITE, 8'hFF, entries[lane], 32'h200 + lane, read_data);
      for (int slice = 0; slice < SLICES; slice++) close_binding(slice, 12'h200 + lane, entries[lane]);
    end
    for (int lane = 0; lane < 4; lane++) begin
      command_ok(OP_READ_EGRESS, 8'h01, 32'h200 + lane, 32'h0, read_data);
      if (read_data != 42'(entries[lane])) fail($sformatf("VP %0h reads %0h, expected %0h", 12'h200 + lane, read_data, entries[lane]));
      command_ok(OP_READ_EGRESS, 8'h80, 32'h200 + lane, 32'h0, read_data);
      if (read_data != 42'(entries[lane])) fail($sformatf("slice 7 VP %0h reads %0h", 12'h200 + lane, read_data));
    end
    entries[1] = egress_entry(fresh_key(30));
    command_ok(OP_EGRESS_WRITE, 8'hFF, entries[1], 32'h201, read_data);
    for (int slice = 0; slice < SLICES; slice++) close_binding(slice, 12'h201, entries[1]);
    for (int lane = 0; lane < 4; lane++) begin
      command_ok(OP_READ_EGRESS, 8'h10, 32'h200 + lane, 32'h0, read_data);
      if (read_data != 42'(entries[lane])) fail($sformatf("after a rewrite VP %0h reads %0h", 12'h200 + lane, read_data));
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int lane = 0; lane < 4; lane++) eg_flows[slice].push_back(12'h200 + lane);
      eg_flows[slice].push_back(12'hFFF);
      eg_on[slice] = 1;
    end
    wait_cycles(200);

    // writes of a VP that is bound at line rate
    for (int slice = 0; slice < SLICES; slice++) begin
      eg_flows[slice].delete();
      eg_flows[slice].push_back(12'h300);
      eg_flows[slice].push_back(12'h301);
    end
    for (int round = 0; round < 3; round++) begin
      entry = egress_entry(fresh_key(40 + round));
      for (int slice = 0; slice < SLICES; slice++) open_binding(slice, 12'h300, entry);
      command_ok(OP_EGRESS_WRITE, 8'hFF, entry, 32'h300, read_data);
      for (int slice = 0; slice < SLICES; slice++) close_binding(slice, 12'h300, entry);
      wait_cycles(30);
    end

    // pipe 6 sends in every cycle on both sides while its VP is written
    for (int slice = 0; slice < SLICES; slice++) eg_flows[slice].push_back(12'h202);
    ig_flows[6].push_back(disabled_lookup());
    ig_on[6] = 1;
    ig_every_cycle[6] = 1;
    eg_every_cycle[6] = 1;
    wait_cycles(50);
    entry = egress_entry(fresh_key(50));
    for (int slice = 0; slice < SLICES; slice++) open_binding(slice, 12'h202, entry);
    command_ok(OP_EGRESS_WRITE, 8'hFF, entry, 32'h202, read_data);
    for (int slice = 0; slice < SLICES; slice++) close_binding(slice, 12'h202, entry);
    wait_cycles(300);
    ig_every_cycle[6] = 0;
    eg_every_cycle[6] = 0;
    wait_cycles(100);
    command_ok(OP_READ_EGRESS, 8'h40, 32'h202, 32'h0, read_data);
    if (read_data != 42'(entry)) fail($sformatf("slice 6 VP 202 reads %0h after the busy period", read_data));
    command_ok(OP_READ_EGRESS, 8'h40, 32'h203, 32'h0, read_data);
    if (read_data != 42'(entries[3])) fail($sformatf("slice 6 VP 203 reads %0h after the busy period", read_data));

    // Every egress pipe binds in every cycle, so PENDING_DEPTH writes wait in each slice. The later
    // half clears the entries that the first half writes.
    for (int slice = 0; slice < SLICES; slice++) begin
      eg_flows[slice].delete();
      for (int lane = 0; lane < 4; lane++) eg_flows[slice].push_back(12'h400 + lane);
      eg_on[slice] = 1;
      eg_every_cycle[slice] = 1;
    end
    wait_cycles(20);
    for (int count = 0; count < PENDING_DEPTH; count++) begin
      logic [11:0] vp;
      vp = 12'h400 + 12'(count % 4);
      entry = egress_entry(fresh_key(60 + count));
      if (count >= PENDING_DEPTH / 2) entry[31] = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) open_binding(slice, vp, entry);
      command_ok(OP_EGRESS_WRITE, 8'hFF, entry, 32'(vp), read_data);
      for (int slice = 0; slice < SLICES; slice++) close_binding(slice, vp, entry);
    end
    wait_cycles(50);
    for (int slice = 0; slice < SLICES; slice++) eg_every_cycle[slice] = 0;
    wait_cycles(200);
    finish_test();
  endtask

  // a key at line rate on every pipe of its LAG across its install, and software install and delete
  task automatic test_line_rate();
    int keys [$];
    int key;
    logic [41:0] read_data;
    bring_up(FREE_LIST_DEPTH);
    kept_by_late_hit();
    for (int count = 0; count < 3; count++) keys.push_back(fresh_key(12));
    keys.push_back(fresh_key(10));
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_flows[slice].push_back(disabled_lookup());
      ig_on[slice] = 1;
    end
    foreach (keys[index]) add_flow(keys[index]);
    wait_learned(keys, 4000);
    wait_cycles(200);

    // software install and delete under line-rate lookups
    reg_write(REG_CONTROL, 32'h0);
    expect_register(REG_CONTROL, 32'h0, "CONTROL with learning off");
    learning_on = 0;
    key = fresh_key(10);
    add_flow(key);
    wait_cycles(50);
    for (int slice = 0; slice < 2; slice++) open_lookup(slice, key, 12'h555);
    command_ok(OP_INSTALL, 8'h00, 32'(key), 32'h555, read_data);
    for (int slice = 0; slice < 2; slice++) close_lookup(slice, key, 12'h555);
    wait_cycles(100);
    for (int slice = 0; slice < 2; slice++) open_lookup(slice, key, MISS);
    command_ok(OP_DELETE, 8'h00, 32'(key), 32'h0, read_data);
    for (int slice = 0; slice < 2; slice++) close_lookup(slice, key, MISS);
    wait_cycles(100);

    // The deleted key still misses on the pipes, so stop them before learning is back on.
    stop_traffic();
    reg_write(REG_CONTROL, 32'h1);
    learning_on = 1;
    finish_test();
  endtask

  // Every pipe gives no idle slot of its own, and the bench opens three, far apart: the sweep's
  // report of the slice's only key takes the first, the top's QUERY the second and its
  // DELETE_IF_IDLE the third. Lookups of the key follow the third at once, so they compare in the
  // two cycles after the conditional delete's compare, and the copy must be kept.
  task automatic kept_by_late_hit();
    localparam int GAP = 150;
    int keys [SLICES];
    int learned [$];
    int value;
    logic [41:0] unused;
    for (int slice = 0; slice < SLICES; slice++) begin
      keys[slice] = fresh_key(slice + 1);
      learned.push_back(keys[slice]);
    end
    learn_keys(learned);
    stop_traffic();
    drain_events();
    for (int slice = 0; slice < SLICES; slice++) begin
      keep_key[keys[slice]] = 1;
      ig_flows[slice].push_back(disabled_lookup());
      ig_every_cycle[slice] = 1;
      ig_on[slice] = 1;
    end
    wait_cycles(20);

    // two passes step each key to expiring, and its report then waits for an idle slot
    command_ok(OP_SET_SWEEP, 8'hFF, 32'h0, 32'd2, unused);
    wait_cycles(3 * 64 * 4 + 200);
    command_ok(OP_SET_SWEEP, 8'hFF, 32'h0, 32'h0, unused);
    wait_cycles(20);

    for (int gap = 0; gap < 3; gap++) begin
      @(posedge core_clk);
      for (int slice = 0; slice < SLICES; slice++) ig_on[slice] = 0;
      @(posedge core_clk);
      for (int slice = 0; slice < SLICES; slice++) begin
        ig_on[slice] = 1;
        if (gap == 2) repeat (4) ig_script[slice].push_back(lookup_of(slice, keys[slice]));
      end
      wait_cycles(GAP);
    end

    // back to 15 of 16, the key still hit
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_every_cycle[slice] = 0;
      ig_flows[slice].push_back(lookup_of(slice, keys[slice]));
    end
    wait_cycles(200);
    stop_traffic();
    drain_events();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!key_vp.exists(keys[slice])) fail($sformatf("slice %0d: key %0h hit just after its conditional delete's compare was removed",
                                                       slice, keys[slice]));
      read_counter(slice, COUNTER_EXPIRING_SENT, value);
      if (value != 1) fail($sformatf("slice %0d sent %0d expiring reports, expected 1", slice, value));
    end
    report_skipped_by_hit(keys);
  endtask

  // Hits whose age writes land while the report's bucket read is under way make the sweep skip
  // that report, and the sweep goes on, so the key ages out two passes later once it is no
  // longer hit. The three hits come 4 to 2 cycles before the idle slot, so their age writes
  // fall in the cycles after the slot's grant. Each slice holds one key.
  task automatic report_skipped_by_hit(input int keys [SLICES]);
    logic [41:0] unused;
    for (int slice = 0; slice < SLICES; slice++) begin
      keep_key.delete(keys[slice]);
      ig_flows[slice].push_back(disabled_lookup());
      ig_every_cycle[slice] = 1;
      ig_on[slice] = 1;
    end
    wait_cycles(20);
    command_ok(OP_SET_SWEEP, 8'hFF, 32'h0, 32'd2, unused);
    wait_cycles(3 * 64 * 4 + 200);
    @(posedge core_clk);
    for (int slice = 0; slice < SLICES; slice++) begin
      repeat (3) ig_script[slice].push_back(lookup_of(slice, keys[slice]));
      ig_script[slice].push_back(disabled_lookup());
    end
    wait_cycles(4);
    for (int slice = 0; slice < SLICES; slice++) ig_on[slice] = 0;
    @(posedge core_clk);
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_on[slice] = 1;
      ig_every_cycle[slice] = 0;
    end
    begin
      longint start;
      int missing;
      start = cycle;
      forever begin
        wait_cycles(100);
        drain_events();
        missing = 0;
        for (int slice = 0; slice < SLICES; slice++) if (!aged_events.exists(keys[slice])) missing++;
        if (missing == 0) break;
        if (cycle - start > 3000) begin
          fail($sformatf("%0d keys not aged out after their skipped reports", missing));
          break;
        end
      end
    end
    command_ok(OP_SET_SWEEP, 8'hFF, 32'h0, 32'h0, unused);
    stop_traffic();
    drain_events();
  endtask

  // more new keys than the slice's queue and credits hold, while commands run
  task automatic test_credits();
    int keys [$];
    int value;
    int learned;
    int stuck [$];
    int probes [$];
    int result;
    int polls;
    logic [31:0] data;
    logic [41:0] read_data;
    longint start;
    bring_up(FREE_LIST_DEPTH);
    for (int count = 0; count < 3 * (PENDING_DEPTH + LEARN_CREDITS); count++) begin
      keys.push_back(fresh_key(4));
      ig_flows[3].push_back(lookup_of(3, keys[$]));
    end
    ig_on[3] = 1;
    start = cycle;
    forever begin
      command_ok(OP_READ_COUNTER, 8'h08, 32'(COUNTER_LEARN_SENT), 32'h0, read_data);
      command_ok(OP_READ_INGRESS, 8'h08, 32'($urandom_range(0, 2047)), 32'h0, read_data);
      set_port(8'h08, 50, 0, 0);
      command_ok(OP_SET_SWEEP, 8'h08, 32'h0, 32'h0, read_data);
      drain_events();
      learned = 0;
      foreach (keys[index]) if (key_vp.exists(keys[index])) learned++;
      if (learned == keys.size()) break;
      if (cycle - start > 20000) begin
        fail($sformatf("learning stalled: %0d of %0d keys learned", learned, keys.size()));
        break;
      end
    end
    wait_cycles(200);

    // Pipe 0 leaves no idle slot, so its new keys wait in the in-flight table, one more in each
    // round. The command of round n then takes entry n.
    ig_flows[0].push_back(disabled_lookup());
    ig_on[0] = 1;
    ig_every_cycle[0] = 1;
    for (int round = 1; round < INFLIGHT_ENTRIES; round++) begin
      int key;
      stuck.push_back(fresh_key(1));
      ig_flows[0].push_back(lookup_of(0, stuck[$]));
      wait_cycles(60);
      key = fresh_key(2);
      for (int slice = 0; slice < SLICES; slice++) if (lag_mask[2][slice]) open_lookup(slice, key, 12'hA00 + round);
      command_ok(OP_INSTALL, 8'h00, 32'(key), 32'hA00 + round, read_data);
      install_model(key, 12'hA00 + round);
      ig_script[1].push_back(lookup_of(1, key));
      ig_on[1] = 1;
    end
    run_command(OP_INSTALL, 8'h00, 32'(stuck[0]), 32'hA00, result, read_data);
    if (result != RESULT_KEY_BUSY) fail($sformatf("INSTALL of a key in flight ended with result %0d", result));
    stuck.push_back(fresh_key(1));
    ig_flows[0].push_back(lookup_of(0, stuck[$]));
    wait_cycles(60);

    // learn credits, table full
    for (int slice = 1; slice < SLICES; slice++) begin
      for (int count = 0; count < LEARN_CREDITS + 1; count++) begin
        probes.push_back(fresh_key(slice + 1));
        ig_script[slice].push_back(lookup_of(slice, probes[$]));
      end
      ig_on[slice] = 1;
    end
    wait_cycles(100);

    // Slice 0 holds PENDING_DEPTH queries, so a port write to it waits.
    reg_write(REG_COMMAND_ARG0, 32'd9);
    reg_write(REG_COMMAND_ARG1, 32'h81);
    reg_write(REG_COMMAND, {16'h0, 8'h01, 4'h0, OP_SET_PORT_LAG});
    for (int poll = 0; poll < 4; poll++) begin
      reg_read(REG_COMMAND_STATUS, data);
      if (!data[31]) fail("port write to a slice without credits ended");
    end
    ig_every_cycle[0] = 0;
    ig_flows[0].delete();
    polls = 0;
    forever begin
      reg_read(REG_COMMAND_STATUS, data);
      if (!data[31]) break;
      polls++;
      if (polls > 500) begin
        fail("port write never ended after the pipe left idle slots");
        break;
      end
    end
    port_lag[0][9] = 7'd1;
    port_enabled[0][9] = 1;
    wait_learned(stuck, 4000);
    wait_learned(probes, 4000);
    ig_script[0].push_back(lookup_on_port(9, stuck[0]));

    // Every pipe leaves no idle slot. A query of one key heads every pending buffer, and port and
    // sweep writes fill them, so a query to any one slice then waits for its credit.
    stop_traffic();
    top_up_free_list();
    probes.delete();
    stuck.delete();
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_flows[slice].push_back(disabled_lookup());
      ig_on[slice] = 1;
      ig_every_cycle[slice] = 1;
    end
    stuck.push_back(fresh_key(12));
    ig_script[0].push_back(lookup_of(0, stuck[0]));
    wait_cycles(60);
    for (int count = 1; count < PENDING_DEPTH; count++) begin
      if (count % 3 == 1) set_port(8'hFF, 10 + count, 1, 12);
      else command_ok(OP_SET_SWEEP, 8'hFF, 32'h0, 32'h0, read_data);
    end
    for (int slice = 1; slice < SLICES; slice++) begin
      probes.push_back(fresh_key(slice + 1));
      ig_script[slice].push_back(lookup_of(slice, probes[$]));
    end
    wait_cycles(200);
    for (int slice = 0; slice < SLICES; slice++) begin
      ig_every_cycle[slice] = 0;
      ig_flows[slice].delete();
    end
    wait_learned(stuck, 4000);
    wait_learned(probes, 4000);

    // ports and keys, every pipe
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 11; port < 11 + PENDING_DEPTH; port += 3) ig_script[slice].push_back(lookup_on_port(port, stuck[0]));
      if (slice > 0) ig_script[slice].push_back(lookup_on_port(0, probes[slice - 1]));
      ig_script[slice].push_back(lookup_on_port(2, stuck[0]));
    end
    wait_cycles(100);
    finish_learn_checks();
    finish_test();
  endtask

  // a key held in part of its LAG misses in a slice added to the mask
  task automatic test_partial_lag();
    int key;
    int one [$];
    int vp;
    logic [31:0] free_before;
    bring_up(16);
    set_lag_mask(20, 8'h10);
    set_port(8'h30, 3, 1, 20);
    key = fresh_key(20);
    one.push_back(key);
    ig_flows[4].push_back(lookup_of(4, key));
    ig_on[4] = 1;
    wait_learned(one, 2000);
    vp = key_vp[key];
    wait_cycles(100);
    drain_events();
    reg_read(REG_FREE_COUNT, free_before);

    set_lag_mask(20, 8'h30);
    ig_flows[5].push_back(lookup_of(5, key));
    ig_on[5] = 1;
    for (int slice = 0; slice < SLICES; slice++) begin
      eg_flows[slice].push_back(vp);
      eg_on[slice] = 1;
    end
    begin
      longint start;
      start = cycle;
      forever begin
        wait_cycles(50);
        drain_events();
        if (key_slices[key][5]) break;
        if (cycle - start > 4000) begin
          fail("key never installed in the slice added to its LAG");
          break;
        end
      end
    end
    if (event_totals[EV_LEARNED] != 2) fail($sformatf("%0d LEARNED events, expected 2", event_totals[EV_LEARNED]));
    else if (!events_seen[$].bound || events_seen[$].slice != 5 || events_seen[$].vp != vp)
      fail($sformatf("second LEARNED: bound %0b slice %0d VP %0h, expected bound from slice 5 with VP %0h",
                     events_seen[$].bound, events_seen[$].slice, events_seen[$].vp, vp));
    expect_register(REG_FREE_COUNT, free_before, "FREE_COUNT after a reused VP");
    wait_cycles(200);
    age_outside_lag();
    finish_test();
  endtask

  // Copies in slices 0 and 2 whose LAG mask moved to slice 3: the top's query finds no copy, so
  // the sweep steps them to expiring and reports them on every pass. Each group of three keys
  // shares one bucket pair, and its third key takes slot 1 of the bank-0 bucket, at place 6 and
  // place 3 of one bank-0 word. Neither slice has swept before, so both pointers start at word 0,
  // and the sweep runs in spans that end a few words into a pass.
  task automatic age_outside_lag();
    localparam int LAG = 30;
    localparam int INTERVAL = 16;
    localparam logic [7:0] SWEPT = 8'h05;
    int deltas [$];
    int keys [$];
    int bases [2];
    int words [$];
    int halves [$];
    int reports [SLICES];
    int aged_before;
    logic [31:0] drops;
    logic [41:0] read_data;
    logic [41:0] unused;

    // bank-0 word in 16..31, bank-1 words in 32..47, all away from where a span ends
    for (int delta = 1; delta < (1 << 22) && deltas.size() < 2; delta++) begin
      if (bucket_index0(delta) == 0 && bucket_index1(delta) == 0) deltas.push_back(delta);
    end
    forever begin
      bases[0] = fresh_key(LAG);
      if (bucket_index0(bases[0]) % 8 == 6 && bucket_index0(bases[0]) / 8 >= 16 && bucket_index1(bases[0]) / 8 < 16) break;
    end
    forever begin
      bases[1] = fresh_key(LAG);
      if (bucket_index0(bases[1]) == bucket_index0(bases[0]) - 3 && bucket_index1(bases[1]) / 8 < 16
          && bucket_index1(bases[1]) != bucket_index1(bases[0])) break;
    end
    words.push_back(age_word(0, int'(bucket_index0(bases[0]))));
    halves.push_back(1);
    words.push_back(words[0]);
    halves.push_back(0);
    foreach (bases[group]) begin
      words.push_back(age_word(1, int'(bucket_index1(bases[group]))));
      halves.push_back(int'(bucket_index1(bases[group]) % 8) / 4);
    end

    // bank 0 on the ties, so the third key of a group takes slot 1 of the bank-0 bucket
    set_lag_mask(LAG, SWEPT);
    foreach (bases[group]) begin
      keys.push_back(bases[group]);
      foreach (deltas[index]) keys.push_back(bases[group] ^ deltas[index]);
    end
    foreach (keys[index]) begin
      command_ok(OP_INSTALL, 8'h00, 32'(keys[index]), 32'(12'hC00 + index), unused);
      install_model(keys[index], 12'hC00 + index);
    end
    foreach (bases[group]) begin
      int index;
      int slot;
      if (tables[0].locate(keys[3 * group + 2], index, slot) != 0 || slot != 1)
        fail($sformatf("bench: key %0h expected in slot 1 of its bank-0 bucket", keys[3 * group + 2]));
    end
    set_lag_mask(LAG, 8'h08);
    drain_events();
    aged_before = event_totals[EV_AGED_OUT];
    for (int slice = 0; slice < SLICES; slice++) reports[slice] = 0;

    // old after the first pass, expiring after the second and still expiring after the third
    for (int pass = 1; pass <= 3; pass++) begin
      longint start;
      start = cycle;
      command_ok(OP_SET_SWEEP, SWEPT, 32'h0, 32'(INTERVAL), unused);
      wait_cycles(64 * INTERVAL - int'(cycle - start) + (pass == 1 ? 8 * INTERVAL : 0));
      command_ok(OP_SET_SWEEP, SWEPT, 32'h0, 32'h0, unused);
      wait_cycles(100);
      for (int slice = 0; slice < SLICES; slice++) begin
        if (!SWEPT[slice]) continue;
        foreach (words[read]) begin
          bit repeated;
          repeated = 0;
          for (int earlier = 0; earlier < read; earlier++) repeated |= words[earlier] == words[read];
          if (!repeated) reports[slice] += tables[slice].sweep_word(words[read]);
        end
        foreach (words[read]) begin
          command_ok(OP_READ_AGE, 8'h01 << slice, 32'(words[read] + 64 * halves[read]), 32'h0, read_data);
          if (!tables[slice].age_half_equals(words[read], halves[read], read_data[31:0]))
            fail($sformatf("slice %0d age word %0d half %0d reads %08h after %0d sweep passes", slice, words[read],
                           halves[read], read_data[31:0], pass));
        end
        command_ok(OP_READ_COUNTER, 8'h01 << slice, 32'(COUNTER_EXPIRING_SENT), 32'h0, read_data);
        if (int'(read_data[31:0]) != reports[slice])
          fail($sformatf("slice %0d sent %0d expiring reports after %0d sweep passes, expected %0d", slice,
                         int'(read_data[31:0]), pass, reports[slice]));
      end
    end

    // Both sweeps run in step, so the second report of a key may find the first one's exchange
    // in flight. None of the exchanges finds a copy, so nothing ages out.
    reg_read(REG_COUNT_REPORT_DROP, drops);
    if (int'(drops) > reports[0])
      fail($sformatf("COUNT_REPORT_DROP is %0d for %0d reports of each slice", drops, reports[0]));
    drain_events();
    if (event_totals[EV_AGED_OUT] != aged_before) fail("a key whose LAG mask holds no copy aged out");
  endtask

  // every LAG mask, port, bucket bank, egress lane and counter, on every slice
  task automatic test_tables();
    int lag_key [int];
    int learned [$];
    int bucket_keys [$];
    int bucket;
    int present;
    logic [41:0] read_data;
    logic [31:0] lanes [4][4];
    logic [11:0] vp;
    bring_up(FREE_LIST_DEPTH);

    // One more write follows the last, so that a mask that took a later write shows.
    for (int lag = 0; lag < 128; lag++) begin
      if (lag >= 67) set_lag_mask(lag, 8'hFF);
      else if (lag_mask[lag] == 8'h00) set_lag_mask(lag, 8'(lag * 37 + 5));
      else set_lag_mask(lag, lag_mask[lag]);
    end
    set_lag_mask(0, 8'h5A);
    for (int lag = 0; lag < 128; lag++) expect_register(REG_LAG_MASK + 16'(4 * lag), 32'(lag_mask[lag]), $sformatf("LAG_MASK %0d", lag));

    // ports 3 to 63
    for (int port = 3; port < 64; port++) set_port(8'hFF, port, 1, 64 + port);

    // a key per port LAG
    for (int lag = 1; lag <= 12; lag++) begin
      if (lag == 9 || lag == 11) continue;
      lag_key[lag] = fresh_key(lag);
      learned.push_back(lag_key[lag]);
    end
    for (int port = 3; port < 64; port++) begin
      lag_key[64 + port] = fresh_key(64 + port);
      learned.push_back(lag_key[64 + port]);
    end
    learn_keys(learned);

    // Keys of other LAGs that share the bucket of bank 0 of one key go to bank 1, each to a
    // bucket of its own.
    bucket = bucket_index0(lag_key[67]);
    for (int lag = 68; lag < 128 && bucket_keys.size() < 12; lag += 5) begin
      int candidate;
      bit distinct;
      int index;
      int slot;
      candidate = fresh_key(lag) & ~32'hFF;
      candidate = candidate | 32'(bucket ^ bucket_index0(candidate));
      distinct = tables[0].used(1, int'(bucket_index1(candidate))) == 0;
      foreach (bucket_keys[other]) if (bucket_index1(bucket_keys[other]) == bucket_index1(candidate)) distinct = 0;
      if (distinct && tables[0].find(candidate, index) < 0) bucket_keys.push_back(candidate);
    end
    learn_keys(bucket_keys);
    foreach (bucket_keys[index]) begin
      int vp;
      if (tables[0].find(bucket_keys[index], vp) != 1) fail($sformatf("bench: key %0h not in bank 1", bucket_keys[index]));
      check_placement(bucket_keys[index]);
    end

    // install of a held key
    present = lag_key[100];
    command_ok(OP_INSTALL, 8'h00, 32'(present), 32'hABC, read_data);

    // every port of every pipe
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int port = 0; port < 64; port++) begin
        if (port_enabled[slice][port]) ig_script[slice].push_back(lookup_on_port(port, lag_key[port_lag[slice][port]]));
        else ig_script[slice].push_back(lookup_on_port(port, fresh_key(0)));
      end
      foreach (bucket_keys[index]) ig_script[slice].push_back(lookup_of(slice, bucket_keys[index]));
      ig_script[slice].push_back(lookup_of(slice, present));
      ig_on[slice] = 1;
    end
    wait_cycles(120);

    // four lanes per egress macro
    for (int macro = 0; macro < 4; macro++) begin
      for (int lane = 0; lane < 4; lane++) begin
        vp = 12'(macro * 1024 + 4 * 48 + lane);
        lanes[macro][lane] = egress_entry(fresh_key(20 + lane));
        command_ok(OP_EGRESS_WRITE, 8'hFF, lanes[macro][lane], 32'(vp), read_data);
        for (int slice = 0; slice < SLICES; slice++) close_binding(slice, vp, lanes[macro][lane]);
      end
    end

    // Words one address bit away from the written one are bound too, and hold only what the
    // model has seen written.
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int macro = 0; macro < 4; macro++) begin
        for (int lane = 0; lane < 4; lane++) eg_flows[slice].push_back(macro * 1024 + 4 * 48 + lane);
        for (int address_bit = 0; address_bit < 8; address_bit++)
          eg_flows[slice].push_back(macro * 1024 + 4 * (48 ^ (1 << address_bit)) + address_bit % 4);
      end
      eg_on[slice] = 1;
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      vp = 12'((slice % 4) * 1024 + 4 * 48 + slice / 2);
      command_ok(OP_READ_EGRESS, 8'h01 << slice, 32'(vp), 32'h0, read_data);
      if (read_data != 42'(lanes[slice % 4][slice / 2])) fail($sformatf("slice %0d VP %0h reads %0h", slice, vp, read_data));
    end
    wait_cycles(100);

    stop_traffic();
    drain_events();
    check_counters();
    check_free_count();
    expect_register(REG_COUNT_EVENT_DROP, 32'h0, "COUNT_EVENT_DROP");
    report_counter_carry();
    finish_test();
  endtask

  // Only more than 65,536 reports reach the upper half of the expiring-report counter. Slices 0
  // and 4 learn about 600 keys of one LAG, whose mask then moves to slice 5, so that no exchange
  // deletes a copy and every pass of the sweep (interval 1) reports every copy again. Pipe 5
  // takes a lookup in every cycle, so slice 5 never answers the queries of the first
  // INFLIGHT_ENTRIES reports, and the top drops and counts every later one. The two slices
  // sweep in step and share the top's receivers at well under one report a cycle.
  task automatic report_counter_carry();
    localparam int LAG = 5;
    localparam logic [7:0] COUNTING = 8'h11;
    localparam int ROUNDS = 10;
    localparam int REPORTS_WANTED = 2 * 65536 + 1024;
    logic [31:0] free_count;
    logic [31:0] drops_before;
    logic [31:0] drops;
    int pushed;
    int value;
    int total;
    longint start;
    lookup_t blocking;
    logic [41:0] unused;
    watchdog_limit = cycle + 600000;

    // learning on pipe 4, in rounds that the free list holds
    set_lag_mask(LAG, COUNTING);
    pushed = 0;
    for (int round = 0; round < ROUNDS; round++) begin
      reg_read(REG_FREE_COUNT, free_count);
      push_vps(FREE_LIST_DEPTH - int'(free_count));
      pushed += FREE_LIST_DEPTH - int'(free_count);
      for (int count = 0; count < FREE_LIST_DEPTH; count++) begin
        ig_script[4].push_back(lookup_of(4, fresh_key(LAG)));
        ig_on[4] = 1;
        wait_cycles(24);
      end
    end
    wait_cycles(200);
    reg_read(REG_FREE_COUNT, free_count);
    set_lag_mask(LAG, 8'h20);

    blocking = disabled_lookup();
    for (int port = 0; port < 64; port++) if (!port_enabled[5][port]) blocking.port = port[5:0];
    ig_flows[5].push_back(blocking);
    ig_every_cycle[5] = 1;
    ig_on[5] = 1;

    reg_read(REG_COUNT_REPORT_DROP, drops_before);
    command_ok(OP_SET_SWEEP, COUNTING, 32'h0, 32'h1, unused);
    start = cycle;
    do begin
      wait_cycles(2000);
      reg_read(REG_COUNT_REPORT_DROP, drops);
    end while (drops - drops_before < REPORTS_WANTED && cycle - start < 500000);
    command_ok(OP_SET_SWEEP, COUNTING, 32'h0, 32'h0, unused);
    wait_cycles(300);
    reg_read(REG_COUNT_REPORT_DROP, drops);
    $display("slices 0 and 4: %0d copies each, %0d expiring reports dropped in %0d cycles", pushed - int'(free_count),
             drops - drops_before, cycle - start);

    // pipe 5 idle, so slice 5 answers the held queries
    ig_every_cycle[5] = 0;
    ig_flows[5].delete();
    wait_cycles(200);
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!COUNTING[slice]) continue;
      read_counter(slice, COUNTER_EXPIRING_SENT, value);
      if (value < 65536) fail($sformatf("slice %0d sent only %0d expiring reports", slice, value));
      total += value;
    end
    if (total != int'(drops - drops_before) + INFLIGHT_ENTRIES)
      fail($sformatf("slices 0 and 4 count %0d expiring reports, the top dropped %0d and held %0d", total,
                     drops - drops_before, INFLIGHT_ENTRIES));

    // both halves clear
    assert_core_reset();
    wait_cycles(20);
    release_core_reset();
    @(negedge fabric_clk);
    wait_ready();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (!COUNTING[slice]) continue;
      for (int counter = 0; counter < 4; counter++) begin
        read_counter(slice, counter, value);
        if (value != 0) fail($sformatf("slice %0d counter %0d reads %0h after the core reset", slice, counter, value));
      end
    end
    expect_register(REG_COUNT_REPORT_DROP, 32'h0, "COUNT_REPORT_DROP after the core reset");
  endtask

  // watchdog, which a long phase moves on
  initial begin
    while (cycle < watchdog_limit) #(1000.0 * core_period);
    $display("MISMATCH: watchdog after %0d cycles in test %s", cycle, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("failures=%d", failure_limit)) $display("stopping after %0d mismatches", failure_limit);
    power_up_defaults();
    if (!(test_name inside {"workload", "learn", "aging", "registers", "core_reset", "fabric_reset", "errors", "egress",
                            "line_rate", "credits", "partial_lag", "tables"})) begin
      $display("MISMATCH: unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // one process for each run
  initial if (test_selected("workload")) test_workload();

  initial if (test_selected("learn")) test_learn();

  initial if (test_selected("aging")) test_aging();

  initial if (test_selected("registers")) test_registers();

  initial if (test_selected("core_reset")) test_core_reset();

  initial if (test_selected("fabric_reset")) test_fabric_reset();

  initial if (test_selected("errors")) test_errors();

  initial if (test_selected("egress")) test_egress();

  initial if (test_selected("line_rate")) test_line_rate();

  initial if (test_selected("credits")) test_credits();

  initial if (test_selected("partial_lag")) test_partial_lag();

  initial if (test_selected("tables")) test_tables();

  function automatic bit test_selected(input string name);
    string chosen;
    if (!$value$plusargs("test=%s", chosen)) chosen = "workload";
    return chosen == name;
  endfunction

  function automatic void power_up_defaults();
    for (int pipe = 0; pipe < SLICES; pipe++) begin
      ig_on[pipe] = 0;
      eg_on[pipe] = 0;
      ig_every_cycle[pipe] = 0;
      eg_every_cycle[pipe] = 0;
      ig_next_tag[pipe] = 8'(pipe * 32);
      ig_window_count[pipe] = 0;
      eg_window_count[pipe] = 0;
      hits_seen[pipe] = 0;
      misses_seen[pipe] = 0;
      learned_from[pipe] = 0;
      last_ig_accept[pipe] = 0;
    end
    for (int kind = 0; kind < 8; kind++) event_totals[kind] = 0;
  endfunction

endmodule
