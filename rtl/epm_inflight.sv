// In-flight table of INFLIGHT_ENTRIES keys. A new key takes the lowest free entry. The entries'
// operations go out through one issue register in round-robin order, so the broadcast sees a
// registered operation. Free-list pops and events are granted to one entry a cycle.
module epm_inflight
  import epm_pkg::*;
  import epm_top_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                allocate,
  input  logic [1:0]                          allocate_kind,
  input  logic [KEY_W-1:0]                    allocate_key,
  input  logic [SLICES-1:0]                   allocate_mask,
  input  logic [VP_W-1:0]                     allocate_vp,
  input  logic [$clog2(SLICES)-1:0]           allocate_slice,
  output logic [INFLIGHT_ENTRIES-1:0]         entry_busy,
  output logic [INFLIGHT_ENTRIES*KEY_W-1:0]   entry_keys,

  input  logic                                answer_valid,
  input  logic [$clog2(SLICES)-1:0]           answer_slice,
  input  logic [TAG_W-1:0]                    answer_tag,
  input  logic [2:0]                          answer_status,
  input  logic [AGE_W-1:0]                    answer_age,
  input  logic [VP_W-1:0]                     answer_vp,

  output logic                                op_valid,
  output logic [OP_W-1:0]                     op,
  output logic [BC_ADDR_W-1:0]                op_addr,
  output logic [BC_DATA_W-1:0]                op_data,
  output logic [SLICES-1:0]                   op_target,
  input  logic                                op_accept,
  input  logic [SLICES-1:0]                   ingress_hint,
  input  logic [SLICES-1:0]                   egress_hint,

  output logic                                vp_pop,
  input  logic                                vp_empty,
  input  logic [VP_W-1:0]                     vp_head,
  output logic                                no_vp,

  input  logic                                event_blocked,
  output logic                                event_push,
  output logic [EVENT_W-1:0]                  event_record,

  output logic                                result_valid,
  output logic [2:0]                          result_code
);

  localparam int ENTRY_INDEX_W = $clog2(INFLIGHT_ENTRIES);

  // lowest free entry
  logic [INFLIGHT_ENTRIES-1:0] free_entries;
  logic [INFLIGHT_ENTRIES-1:0] allocate_entry;

  assign free_entries = ~entry_busy;
  assign allocate_entry = allocate ? (free_entries & (~free_entries + 1'b1)) : '0;

  // entries
  logic [INFLIGHT_ENTRIES-1:0]           issue_request;
  logic [INFLIGHT_ENTRIES-1:0]           issue_grant;
  logic [OP_W-1:0]                       issue_op [INFLIGHT_ENTRIES];
  logic [BC_ADDR_W-1:0]                  issue_addr [INFLIGHT_ENTRIES];
  logic [BC_DATA_W-1:0]                  issue_data [INFLIGHT_ENTRIES];
  logic [SLICES-1:0]                     issue_target [INFLIGHT_ENTRIES];
  logic [INFLIGHT_ENTRIES-1:0]           vp_request;
  logic [INFLIGHT_ENTRIES-1:0]           vp_grant;
  logic [INFLIGHT_ENTRIES-1:0]           event_request;
  logic [INFLIGHT_ENTRIES-1:0]           event_grant;
  logic [EVENT_W-1:0]                    entry_event [INFLIGHT_ENTRIES];
  logic [INFLIGHT_ENTRIES-1:0]           entry_result_valid;
  logic [2:0]                            entry_result_code [INFLIGHT_ENTRIES];

  for (genvar i = 0; i < INFLIGHT_ENTRIES; i++) begin : gen_entry
    epm_inflight_entry #(
      .INDEX (i)
    ) u_entry (
      .clk            (clk),
      .rst_n          (rst_n),
      .allocate       (allocate_entry[i]),
      .allocate_kind  (allocate_kind),
      .allocate_key   (allocate_key),
      .allocate_mask  (allocate_mask),
      .allocate_vp    (allocate_vp),
      .allocate_slice (allocate_slice),
      .answer         (answer_valid && answer_tag == TAG_W'(i)),
      .answer_slice   (answer_slice),
      .answer_status  (answer_status),
      .answer_age     (answer_age),
      .answer_vp      (answer_vp),
      .issue_request  (issue_request[i]),
      .issue_op       (issue_op[i]),
      .issue_addr     (issue_addr[i]),
      .issue_data     (issue_data[i]),
      .issue_target   (issue_target[i]),
      .issue_grant    (issue_grant[i]),
      .vp_request     (vp_request[i]),
      .vp_grant       (vp_grant[i]),
      .vp_empty       (vp_empty),
      .vp_head        (vp_head),
      .event_request  (event_request[i]),
      .event_record   (entry_event[i]),
      .event_grant    (event_grant[i]),
      .result_valid   (entry_result_valid[i]),
      .result_code    (entry_result_code[i]),
      .busy           (entry_busy[i]),
      .key            (entry_keys[i*KEY_W +: KEY_W])
    );
  end

  // Issue register, loaded only with an operation whose slices held credits in the last cycle. The
  // credit check is registered to keep the selection short, and the broadcast checks credits again.
  logic [INFLIGHT_ENTRIES-1:0] issue_ready;
  logic [INFLIGHT_ENTRIES-1:0] issue_ready_q;
  logic [INFLIGHT_ENTRIES-1:0] issue_candidates;

  always_comb begin
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      issue_ready[i] = issue_request[i]
                       && (issue_target[i] & ~(is_egress_op(issue_op[i]) ? egress_hint : ingress_hint)) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ready_q <= '0;
    end else begin
      issue_ready_q <= issue_ready & ~issue_grant;
    end
  end

  assign issue_candidates = issue_ready_q & issue_request;

  logic                     issue_load;
  logic [ENTRY_INDEX_W-1:0] issue_index;

  logic [INFLIGHT_ENTRIES-1:0] issue_grant_select;

  assign issue_load = (!op_valid || op_accept) && issue_candidates != '0;

  epm_top_round_robin #(
    .N (INFLIGHT_ENTRIES)
  ) u_issue_round_robin (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (issue_candidates),
    .advance     (issue_load),
    .grant       (issue_grant_select),
    .grant_index (issue_index)
  );

  assign issue_grant = issue_load ? issue_grant_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (issue_load) begin
      op_valid <= 1'b1;
    end else if (op_accept) begin
      op_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      op <= issue_op[issue_index];
      op_addr <= issue_addr[issue_index];
      op_data <= issue_data[issue_index];
      op_target <= issue_target[issue_index];
    end
  end

  // free-list pop, lowest entry first
  assign vp_grant = vp_request & (~vp_request + 1'b1);
  assign vp_pop = vp_request != '0 && !vp_empty;
  assign no_vp = vp_request != '0 && vp_empty;

  // events, lowest entry first, after the allocation stage's own event
  logic [ENTRY_INDEX_W-1:0] event_index;

  always_comb begin
    event_index = '0;
    for (int i = INFLIGHT_ENTRIES - 1; i >= 0; i--) begin
      if (event_request[i]) begin
        event_index = ENTRY_INDEX_W'(i);
      end
    end
  end

  assign event_grant = event_blocked ? '0 : (event_request & (~event_request + 1'b1));
  assign event_push = !event_blocked && event_request != '0;
  assign event_record = entry_event[event_index];

  // command result, from the one command entry
  always_comb begin
    result_valid = entry_result_valid != '0;
    result_code = '0;
    for (int i = 0; i < INFLIGHT_ENTRIES; i++) begin
      if (entry_result_valid[i]) begin
        result_code = result_code | entry_result_code[i];
      end
    end
  end

endmodule
