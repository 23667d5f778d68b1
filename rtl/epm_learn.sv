// Learn unit: the slices' learn buffers, two key stages and the in-flight table. One new key a cycle
// enters the lookup stage, an expiring report first (it cannot wait), then a software command, then
// a learn request in round-robin order. The lookup stage reads the LAG mask and compares the key
// against the table, and the allocation stage either drops the key or starts its steps in the
// lowest free entry. Learn requests and commands are let in only while an entry is sure to be free
// for them, so neither stage ever stalls.
module epm_learn
  import epm_pkg::*;
  import epm_top_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        learn_enable,

  input  logic                        learn_valid,
  input  logic                        answer_valid,
  input  logic                        expiring_valid,
  input  logic [$clog2(SLICES)-1:0]   message_slice,
  input  logic [INFLIGHT_W-1:0]       next_tag,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [UP_DATA_W-1:0]        message_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICES-1:0]           crd_lrn,

  input  logic                        command_valid,
  input  logic                        command_delete,
  input  logic [KEY_W-1:0]            command_key,
  input  logic [VP_W-1:0]             command_vp,
  output logic                        command_accept,
  output logic                        result_valid,
  output logic [2:0]                  result_code,

  output logic [LAG_W-1:0]            lag_index,
  input  logic [SLICES-1:0]           lag_mask,

  output logic                        vp_pop,
  input  logic                        vp_empty,
  input  logic [VP_W-1:0]             vp_head,

  output logic                        event_push,
  output logic [EVENT_W-1:0]          event_record,

  output logic                        op_valid,
  output logic [OP_W-1:0]             op,
  output logic [BC_ADDR_W-1:0]        op_addr,
  output logic [BC_DATA_W-1:0]        op_data,
  output logic [SLICES-1:0]           op_target,
  input  logic                        op_accept,
  input  logic [SLICES-1:0]           ingress_hint,
  input  logic [SLICES-1:0]           egress_hint,

  output logic                        count_duplicate,
  output logic                        count_no_vp,
  output logic                        count_wrong_lag,
  output logic                        count_report_drop
);

  localparam int SLICE_W = $clog2(SLICES);

  // in-flight table state
  logic [INFLIGHT_ENTRIES-1:0]       entry_busy;
  logic [INFLIGHT_ENTRIES*KEY_W-1:0] entry_keys;

  // Answer's key, for the learn buffer of its slice. It is read a cycle ahead from the tag of the
  // message being dispatched, which is safe because an entry keeps its key while it waits for answers.
  logic [KEY_W-1:0] answer_key;

  always_ff @(posedge clk) begin
    answer_key <= entry_keys[next_tag*KEY_W +: KEY_W];
  end

  // learn buffers
  logic [SLICES-1:0] head_valid;
  logic [KEY_W-1:0]  head_key [SLICES];
  logic [SLICES-1:0] take;

  for (genvar s = 0; s < SLICES; s++) begin : gen_buffer
    epm_learn_buffer u_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .push       (learn_valid && message_slice == SLICE_W'(s)),
      .push_key   (message_data[KEY_W-1:0]),
      .head_valid (head_valid[s]),
      .head_key   (head_key[s]),
      .take       (take[s]),
      .remove     (answer_valid && message_slice == SLICE_W'(s)),
      .remove_key (answer_key),
      .crd_lrn    (crd_lrn[s])
    );
  end

  // key stages
  logic               lookup_valid;
  logic [1:0]         lookup_kind;
  logic [KEY_W-1:0]   lookup_key;
  logic [VP_W-1:0]    lookup_vp;
  logic [SLICE_W-1:0] lookup_slice;
  logic               stage_valid;
  logic [1:0]         stage_kind;
  logic [KEY_W-1:0]   stage_key;
  logic [VP_W-1:0]    stage_vp;
  logic [SLICE_W-1:0] stage_slice;
  logic [SLICES-1:0]  stage_mask;

  // Room for one more key behind those in the stages. The free count is registered, so the entry
  // taken in the last cycle is counted once more.
  localparam int FREE_W = $clog2(INFLIGHT_ENTRIES + 1);

  logic [FREE_W-1:0] free_count;
  logic [FREE_W-1:0] free_count_q;
  logic              allocate;
  logic              allocate_q;
  logic              one_free;
  logic              room;

  always_comb begin
    free_count = '0;
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      free_count = free_count + FREE_W'(!entry_busy[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count_q <= '0;
      allocate_q <= 1'b0;
    end else begin
      free_count_q <= free_count;
      allocate_q <= allocate;
    end
  end

  assign one_free = entry_busy != '1;
  assign room = free_count_q > FREE_W'(allocate_q) + FREE_W'(lookup_valid) + FREE_W'(stage_valid);

  // learn requests in round-robin order
  logic [SLICES-1:0]  learn_grant;
  logic [SLICE_W-1:0] learn_index;
  logic               learn_load;

  assign command_accept = command_valid && !expiring_valid && room;
  assign learn_load = head_valid != '0 && !expiring_valid && !command_valid && room;
  assign take = learn_load ? learn_grant : '0;

  epm_top_round_robin #(
    .N (SLICES)
  ) u_learn_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (head_valid),
    .advance     (learn_load),
    .grant       (learn_grant),
    .grant_index (learn_index)
  );

  // lookup stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= expiring_valid || command_accept || learn_load;
    end
  end

  always_ff @(posedge clk) begin
    if (expiring_valid) begin
      lookup_kind <= KIND_AGE;
      lookup_key <= message_data[KEY_W-1:0];
      lookup_vp <= message_data[KEY_W +: VP_W];
      lookup_slice <= message_slice;
    end else if (command_accept) begin
      lookup_kind <= command_delete ? KIND_DELETE : KIND_INSTALL;
      lookup_key <= command_key;
      lookup_vp <= command_vp;
      lookup_slice <= '0;
    end else begin
      lookup_kind <= KIND_LEARN;
      lookup_key <= head_key[learn_index];
      lookup_vp <= '0;
      lookup_slice <= learn_index;
    end
  end

  assign lag_index = lookup_key[KEY_W-1 -: LAG_W];

  // allocation stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= lookup_kind;
    stage_key <= lookup_key;
    stage_vp <= lookup_vp;
    stage_slice <= lookup_slice;
    stage_mask <= lag_mask;
  end

  // Key compare against the table, made in the lookup stage and registered. An entry busy in both
  // cycles keeps its key, so only the entry that the key ahead has just taken is compared again,
  // against that key.
  logic [INFLIGHT_ENTRIES-1:0] lookup_match;
  logic [INFLIGHT_ENTRIES-1:0] stage_match;
  logic                        stage_same_as_ahead;
  logic                        in_flight;

  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      lookup_match[i] = entry_busy[i] && entry_keys[i*KEY_W +: KEY_W] == lookup_key;
    end
  end

  always_ff @(posedge clk) begin
    stage_match <= lookup_match;
    stage_same_as_ahead <= lookup_key == stage_key;
  end

  assign in_flight = (stage_match & entry_busy) != '0 || (allocate_q && stage_same_as_ahead);

  // decision
  logic stage_learn;
  logic stage_report;
  logic stage_command;
  logic wrong_lag;

  assign stage_learn = stage_valid && stage_kind == KIND_LEARN;
  assign stage_report = stage_valid && stage_kind == KIND_AGE;
  assign stage_command = stage_valid && (stage_kind == KIND_INSTALL || stage_kind == KIND_DELETE);
  assign wrong_lag = stage_learn && learn_enable && !in_flight && !stage_mask[stage_slice];

  always_comb begin
    allocate = 1'b0;
    if (stage_learn) begin
      allocate = learn_enable && !in_flight && stage_mask[stage_slice];
    end else if (stage_report) begin
      allocate = !in_flight && one_free;
    end else if (stage_command) begin
      allocate = !in_flight;
    end
  end

  assign count_duplicate = stage_learn && learn_enable && in_flight;
  assign count_wrong_lag = wrong_lag;
  assign count_report_drop = stage_report && !allocate;

  // table
  logic                       table_result_valid;
  logic [2:0]                 table_result_code;
  logic [EVENT_W-1:0]         table_event;
  logic                       table_event_push;

  epm_inflight u_inflight (
    .clk            (clk),
    .rst_n          (rst_n),
    .allocate       (allocate),
    .allocate_kind  (stage_kind),
    .allocate_key   (stage_key),
    .allocate_mask  (stage_mask),
    .allocate_vp    (stage_vp),
    .allocate_slice (stage_slice),
    .entry_busy     (entry_busy),
    .entry_keys     (entry_keys),
    .answer_valid   (answer_valid),
    .answer_slice   (message_slice),
    .answer_tag     (message_data[7:0]),
    .answer_status  (message_data[10:8]),
    .answer_age     (message_data[12:11]),
    .answer_vp      (message_data[24:13]),
    .op_valid       (op_valid),
    .op             (op),
    .op_addr        (op_addr),
    .op_data        (op_data),
    .op_target      (op_target),
    .op_accept      (op_accept),
    .ingress_hint   (ingress_hint),
    .egress_hint    (egress_hint),
    .vp_pop         (vp_pop),
    .vp_empty       (vp_empty),
    .vp_head        (vp_head),
    .no_vp          (count_no_vp),
    .event_blocked  (wrong_lag),
    .event_push     (table_event_push),
    .event_record   (table_event),
    .result_valid   (table_result_valid),
    .result_code    (table_result_code)
  );

  // events, registered: a wrong LAG goes first, the entries wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_push <= 1'b0;
    end else begin
      event_push <= wrong_lag || table_event_push;
    end
  end

  always_ff @(posedge clk) begin
    event_record <= wrong_lag ? {EV_WRONG_LAG, 1'b0, stage_slice, VP_W'(0), stage_key} : table_event;
  end

  // command results: key busy from the stage, the rest from the table
  assign result_valid = (stage_command && in_flight) || table_result_valid;
  assign result_code = (stage_command && in_flight) ? RESULT_KEY_BUSY : table_result_code;

endmodule
