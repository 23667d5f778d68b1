// Self-checking testbench of one epm_slice at its own ports, for what the top never does
`timescale 1ns / 1ps

module epm_slice_tb;

  import epm_pkg::*;

  real core_period;
  logic core_clk;
  logic core_rst_n;

  // pipes, held idle
  logic ig_valid;
  logic [TAG_W-1:0] ig_tag;
  logic [PORT_W-1:0] ig_port;
  logic [GRP_W-1:0] ig_grp;
  logic [ECID_W-1:0] ig_ecid;
  logic ig_res_valid;
  logic [TAG_W-1:0] ig_res_tag;
  logic ig_res_hit;
  logic [VP_W-1:0] ig_res_vp;
  logic eg_valid;
  logic [VP_W-1:0] eg_vp;
  logic [ECID_W-1:0] eg_src_ecid;
  logic [2:0] eg_pcp;
  logic eg_dei;
  logic eg_res_valid;
  logic eg_res_hit;
  logic [63:0] eg_res_etag;
  logic [LAG_W-1:0] eg_res_lag;

  // ports to the top
  logic bc_valid;
  logic [OP_W-1:0] bc_op;
  logic [BC_ADDR_W-1:0] bc_addr;
  logic [BC_DATA_W-1:0] bc_data;
  logic up_valid;
  logic up_ready;
  logic [UP_TYPE_W-1:0] up_type;
  logic [UP_DATA_W-1:0] up_data;
  logic crd_ig;
  logic crd_eg;
  logic crd_lrn;

  logic scan_en;
  logic scan_mode;
  logic [SLICE_SCAN_CHAINS-1:0] scan_in;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  epm_slice dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .ig_valid     (ig_valid),
    .ig_tag       (ig_tag),
    .ig_port      (ig_port),
    .ig_grp       (ig_grp),
    .ig_ecid      (ig_ecid),
    .ig_res_valid (ig_res_valid),
    .ig_res_tag   (ig_res_tag),
    .ig_res_hit   (ig_res_hit),
    .ig_res_vp    (ig_res_vp),
    .eg_valid     (eg_valid),
    .eg_vp        (eg_vp),
    .eg_src_ecid  (eg_src_ecid),
    .eg_pcp       (eg_pcp),
    .eg_dei       (eg_dei),
    .eg_res_valid (eg_res_valid),
    .eg_res_hit   (eg_res_hit),
    .eg_res_etag  (eg_res_etag),
    .eg_res_lag   (eg_res_lag),
    .bc_valid     (bc_valid),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid),
    .up_ready     (up_ready),
    .up_type      (up_type),
    .up_data      (up_data),
    .crd_ig       (crd_ig),
    .crd_eg       (crd_eg),
    .crd_lrn      (crd_lrn),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 1.0;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $display("MISMATCH at %0t ps, cycle %0d: %s", $time, cycle, message);
  endfunction

  // credits and messages, as the top's end of the wires sees them
  typedef struct {
    logic [UP_TYPE_W-1:0] kind;
    logic [UP_DATA_W-1:0] data;
  } message_t;

  int ingress_credits = 0;
  int egress_credits = 0;
  bit out_of_reset = 0;
  logic ready_sampled;
  message_t received [$];

  longint released;
  longint first_credit [2] = '{0, 0};
  longint last_credit [2] = '{0, 0};

  always @(posedge core_clk) begin
    if (out_of_reset) begin
      if (crd_ig === 1'b1) ingress_credits++;
      if (crd_eg === 1'b1) egress_credits++;
      foreach (first_credit[kind]) begin
        if ((kind == 0 ? crd_ig : crd_eg) === 1'b1) begin
          if (first_credit[kind] == 0) first_credit[kind] = cycle;
          last_credit[kind] = cycle;
        end
      end
      if (up_valid === 1'b1 && ready_sampled) begin
        message_t message;
        message.kind = up_type;
        message.data = up_data;
        received.push_back(message);
      end
    end
    ready_sampled <= up_ready;
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one operation, driven at the falling edge for one cycle
  task automatic send(input logic [OP_W-1:0] op, input logic [BC_ADDR_W-1:0] addr, input logic [BC_DATA_W-1:0] data);
    bit egress;
    int waits;
    egress = is_egress_op(op);
    waits = 0;
    while ((egress ? egress_credits : ingress_credits) == 0) begin
      wait_cycles(1);
      waits++;
      if (waits > 1000) begin
        fail($sformatf("no %s credit for operation %0d", egress ? "egress" : "ingress", op));
        return;
      end
    end
    if (egress) egress_credits--;
    else ingress_credits--;
    @(negedge core_clk);
    bc_valid = 1'b1;
    bc_op = op;
    bc_addr = addr;
    bc_data = data;
    @(negedge core_clk);
    bc_valid = 1'b0;
  endtask

  function automatic message_t answer(input int tag, input logic [2:0] status, input logic [1:0] age, input logic [11:0] vp);
    message_t expected;
    expected.kind = UP_ANSWER;
    expected.data = UP_DATA_W'({vp, age, status, 8'(tag)});
    return expected;
  endfunction

  function automatic message_t read_data(input logic [31:0] entry);
    message_t expected;
    expected.kind = UP_READ_DATA;
    expected.data = UP_DATA_W'(entry);
    return expected;
  endfunction

  function automatic logic [31:0] lane_entry(input int lane);
    return {1'b1, 7'(lane + 1), 2'(lane), 20'(lane * 4099 + 7), 2'b00};
  endfunction

  task automatic check_messages(input message_t expected [$], input string what);
    if (received.size() != expected.size())
      fail($sformatf("%s: %0d messages, expected %0d", what, received.size(), expected.size()));
    foreach (expected[index]) begin
      if (index >= received.size()) break;
      if (received[index].kind !== expected[index].kind || received[index].data !== expected[index].data)
        fail($sformatf("%s: message %0d is type %0d data %0h, expected type %0d data %0h", what, index,
                       received[index].kind, received[index].data, expected[index].kind, expected[index].data));
    end
    received.delete();
  endtask

  // With up_ready low, four query answers, eight egress reads and four more answers fill the
  // answer queue to 15 entries behind the output register, the reads in entries 3 to 10.
  // They must leave in order once up_ready rises.
  task automatic answer_queue();
    message_t expected [$];
    for (int lane = 0; lane < PENDING_DEPTH; lane++) send(OP_EGRESS_WRITE, 12'h100 + 12'(lane), BC_DATA_W'(lane_entry(lane)));
    wait_cycles(100);

    @(negedge core_clk);
    up_ready = 1'b0;
    wait_cycles(4);
    for (int tag = 1; tag <= 4; tag++) begin
      send(OP_QUERY, 12'(tag), BC_DATA_W'(29'h0123_4560 + tag));
      expected.push_back(answer(tag, ST_ABSENT, AGE_FREE, 12'h0));
    end
    wait_cycles(60);
    for (int lane = 0; lane < PENDING_DEPTH; lane++) begin
      send(OP_READ_EGRESS, 12'h100 + 12'(lane), '0);
      expected.push_back(read_data(lane_entry(lane)));
    end
    wait_cycles(60);
    for (int tag = 5; tag <= 8; tag++) begin
      send(OP_QUERY, 12'(tag), BC_DATA_W'(29'h0123_4560 + tag));
      expected.push_back(answer(tag, ST_ABSENT, AGE_FREE, 12'h0));
    end
    wait_cycles(80);
    if (received.size() != 0) fail($sformatf("%0d messages moved while up_ready was low", received.size()));

    @(negedge core_clk);
    up_ready = 1'b1;
    wait_cycles(60);
    check_messages(expected, "answer queue");
  endtask

  // an installed key reported by the sweep, with its VP
  task automatic expiring_report();
    message_t expected [$];
    logic [KEY_W-1:0] key;
    logic [VP_W-1:0] vp;
    longint start;
    key = 29'h0ABC_DE5;
    vp = 12'h5B6;
    send(OP_INSTALL, 12'd9, BC_DATA_W'({vp, key}));
    wait_cycles(60);
    expected.push_back(answer(9, ST_DONE, AGE_FRESH, vp));
    check_messages(expected, "install");

    send(OP_SET_SWEEP, '0, BC_DATA_W'(16'd2));
    start = cycle;
    while (received.size() == 0 && cycle - start < 2000) wait_cycles(10);
    send(OP_SET_SWEEP, '0, '0);
    wait_cycles(100);

    // the copy stays expiring, so a pass that ends before the stop reports it again
    if (received.size() == 0) fail("no expiring report within 2000 cycles of the sweep start");
    foreach (received[index]) begin
      if (received[index].kind !== UP_EXPIRING || received[index].data !== UP_DATA_W'({vp, key}))
        fail($sformatf("message %0d after the sweep start is type %0d data %0h, expected EXPIRING of key %0h VP %0h", index,
                       received[index].kind, received[index].data, key, vp));
    end
    received.delete();
  endtask

  // READ_COUNTER, answered with read data
  task automatic read_counter(input int counter, output logic [31:0] value);
    longint start;
    send(OP_READ_COUNTER, BC_ADDR_W'(counter), '0);
    start = cycle;
    while (received.size() == 0 && cycle - start < 200) wait_cycles(1);
    value = 'x;
    if (received.size() != 1 || received[0].kind !== UP_READ_DATA || received[0].data[UP_DATA_W-1:32] !== '0)
      fail($sformatf("READ_COUNTER %0d: %0d messages, the first of type %0d", counter, received.size(),
                     received.size() > 0 ? received[0].kind : 3'bx));
    else value = received[0].data[31:0];
    received.delete();
  endtask

  // reset, table clear, then PENDING_DEPTH credits of each kind in consecutive cycles
  task automatic reset_slice();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    out_of_reset = 0;
    wait_cycles(6);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released = cycle;
    ingress_credits = 0;
    egress_credits = 0;
    first_credit = '{0, 0};
    last_credit = '{0, 0};
    received.delete();
    wait_cycles(2);
    out_of_reset = 1;

    wait_cycles(300);
    if (ingress_credits != PENDING_DEPTH || egress_credits != PENDING_DEPTH)
      fail($sformatf("%0d ingress and %0d egress credits after the clear", ingress_credits, egress_credits));
    foreach (first_credit[kind]) begin
      string name;
      name = kind == 0 ? "ingress" : "egress";
      if (first_credit[kind] < released + 256 || last_credit[kind] - first_credit[kind] != PENDING_DEPTH - 1)
        fail($sformatf("%s credits in cycles %0d to %0d after the reset, expected %0d in a row after the 256-cycle clear",
                       name, first_credit[kind] - released, last_credit[kind] - released, PENDING_DEPTH));
    end
    if (received.size() != 0) fail("message before any operation");
  endtask

  // Only more than 65,536 reports reach the upper half of the expiring-report counter. Entries
  // that nobody hits stay expiring and are reported on every pass, and with the sweep interval
  // at 1 a pass costs about 5 cycles a report.
  localparam int COUNTER_KEYS = 1024;
  localparam int REPORTS_WANTED = 65536;

  int reports_of [logic [KEY_W-1:0]];
  logic [VP_W-1:0] installed [logic [KEY_W-1:0]];
  int reports_seen;

  task automatic take_reports();
    foreach (received[index]) begin
      logic [KEY_W-1:0] key;
      logic [VP_W-1:0] vp;
      key = received[index].data[KEY_W-1:0];
      vp = received[index].data[KEY_W +: VP_W];
      if (received[index].kind !== UP_EXPIRING || received[index].data[UP_DATA_W-1:KEY_W+VP_W] !== '0
          || !installed.exists(key) || installed[key] !== vp) begin
        fail($sformatf("message of type %0d data %0h while the sweep reports installed keys", received[index].kind,
                       received[index].data));
      end else begin
        reports_of[key] = (reports_of.exists(key) ? reports_of[key] : 0) + 1;
        reports_seen++;
      end
    end
    received.delete();
  endtask

  task automatic report_counter();
    logic [KEY_W-1:0] keys [$];
    bit chosen [logic [KEY_W-1:0]];
    logic [31:0] value;
    int fewest;
    int most;
    longint start;

    // random keys, each with its own VP; a key whose buckets are both full answers FAILED
    while (keys.size() < COUNTER_KEYS) begin
      logic [KEY_W-1:0] key;
      key = KEY_W'($urandom);
      if (!chosen.exists(key)) keys.push_back(key);
      chosen[key] = 1;
    end
    foreach (keys[index]) send(OP_INSTALL, BC_ADDR_W'(index % 256), BC_DATA_W'({VP_W'(index), keys[index]}));
    start = cycle;
    while (received.size() < keys.size() && cycle - start < 2000) wait_cycles(10);
    if (received.size() != keys.size()) fail($sformatf("%0d answers to %0d installs", received.size(), keys.size()));
    foreach (received[index]) begin
      logic [2:0] status;
      status = received[index].data[10:8];
      if (index >= keys.size()) break;
      if (received[index].kind !== UP_ANSWER || received[index].data[7:0] !== 8'(index)
          || !(status inside {ST_DONE, ST_FAILED}) || received[index].data[24:13] !== VP_W'(index))
        fail($sformatf("install %0d answered type %0d data %0h", index, received[index].kind, received[index].data));
      else if (status == ST_DONE) installed[keys[index]] = VP_W'(index);
    end
    received.delete();
    if (installed.num() < COUNTER_KEYS / 2) fail($sformatf("only %0d of %0d keys installed", installed.num(), COUNTER_KEYS));

    // The first pass steps every entry to old, and every later one reports it.
    reports_seen = 0;
    send(OP_SET_SWEEP, '0, BC_DATA_W'(16'd1));
    start = cycle;
    while (reports_seen < REPORTS_WANTED && cycle - start < 8 * REPORTS_WANTED) begin
      wait_cycles(1000);
      take_reports();
    end
    send(OP_SET_SWEEP, '0, '0);
    wait_cycles(300);
    take_reports();
    $display("%0d expiring reports of %0d entries in %0d cycles", reports_seen, installed.num(), cycle - start);
    if (reports_seen < REPORTS_WANTED) fail($sformatf("%0d expiring reports in %0d cycles", reports_seen, cycle - start));

    // a pass that the stop cut short reported only some entries
    fewest = reports_seen;
    most = 0;
    foreach (installed[key]) begin
      int count;
      count = reports_of.exists(key) ? reports_of[key] : 0;
      if (count < fewest) fewest = count;
      if (count > most) most = count;
    end
    if (most - fewest > 1) fail($sformatf("entries reported from %0d to %0d times", fewest, most));

    read_counter(2, value);
    if (value !== 32'(reports_seen)) fail($sformatf("expiring-report counter reads %0d after %0d reports", value, reports_seen));
    for (int counter = 0; counter < 4; counter += 3) begin
      read_counter(counter, value);
      if (value !== '0) fail($sformatf("counter %0d reads %0d without lookups", counter, value));
    end

    // every counter clears at reset, both halves
    reset_slice();
    for (int counter = 0; counter < 4; counter++) begin
      read_counter(counter, value);
      if (value !== '0) fail($sformatf("counter %0d reads %0h after the reset", counter, value));
    end
  endtask

  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "ports";
    if (!(test_name inside {"ports", "counter"})) begin
      $display("MISMATCH: unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    ig_valid = 1'b0;
    ig_tag = '0;
    ig_port = '0;
    ig_grp = '0;
    ig_ecid = '0;
    eg_valid = 1'b0;
    eg_vp = '0;
    eg_src_ecid = '0;
    eg_pcp = '0;
    eg_dei = 1'b0;
    bc_valid = 1'b0;
    bc_op = '0;
    bc_addr = '0;
    bc_data = '0;
    up_ready = 1'b1;
    crd_lrn = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    reset_slice();

    if (test_name == "ports") begin
      answer_queue();
      expiring_report();
    end else begin
      report_counter();
    end
    wait_cycles(50);
    if (ingress_credits != PENDING_DEPTH || egress_credits != PENDING_DEPTH)
      fail($sformatf("%0d ingress and %0d egress credits at the end", ingress_credits, egress_credits));
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // watchdog
  initial begin
    longint limit;
    limit = $test$plusargs("test=counter") ? 600000 : 20000;
    #(limit * core_period);
    $display("MISMATCH: watchdog after %0d cycles", cycle);
    $display("BENCH FAIL");
    $finish;
  end

endmodule
