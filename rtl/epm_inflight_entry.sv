// One entry of the in-flight table. It carries one key through the steps of a learn, an aging
// exchange or a software install or delete: each step's operation is offered to the broadcast, then
// the entry collects the answers of every addressed slice (tag = INDEX) and decides the next step
// when the last one is in. It ends with an event, a command result, or nothing.
module epm_inflight_entry
  import epm_pkg::*;
  import epm_top_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        allocate,
  input  logic [1:0]                  allocate_kind,
  input  logic [KEY_W-1:0]            allocate_key,
  input  logic [SLICES-1:0]           allocate_mask,
  input  logic [VP_W-1:0]             allocate_vp,
  input  logic [$clog2(SLICES)-1:0]   allocate_slice,

  input  logic                        answer,
  input  logic [$clog2(SLICES)-1:0]   answer_slice,
  input  logic [2:0]                  answer_status,
  input  logic [AGE_W-1:0]            answer_age,
  input  logic [VP_W-1:0]             answer_vp,

  output logic                        issue_request,
  output logic [OP_W-1:0]             issue_op,
  output logic [BC_ADDR_W-1:0]        issue_addr,
  output logic [BC_DATA_W-1:0]        issue_data,
  output logic [SLICES-1:0]           issue_target,
  input  logic                        issue_grant,

  output logic                        vp_request,
  input  logic                        vp_grant,
  input  logic                        vp_empty,
  input  logic [VP_W-1:0]             vp_head,

  output logic                        event_request,
  output logic [EVENT_W-1:0]          event_record,
  input  logic                        event_grant,

  output logic                        result_valid,
  output logic [2:0]                  result_code,

  output logic                        busy,
  output logic [KEY_W-1:0]            key
);

  localparam int SLICE_W = $clog2(SLICES);

  typedef enum logic [2:0] {
    STATE_FREE,
    STATE_SEND,
    STATE_WAIT,
    STATE_VP,
    STATE_EVENT
  } state_t;

  state_t              state;
  logic [1:0]          kind;
  logic [SLICES-1:0]   mask;
  logic [VP_W-1:0]     vp;
  logic [SLICE_W-1:0]  slice;
  logic [OP_W-1:0]     op;
  logic [SLICES-1:0]   target;
  logic [SLICES-1:0]   pending;
  logic [SLICES-1:0]   found;
  logic [SLICES-1:0]   expiring;
  logic [SLICES-1:0]   idle;
  logic [SLICES-1:0]   done;
  logic                present_any;
  logic                failed_any;
  logic                kept_any;
  logic                bound;
  logic [2:0]          event_type;

  assign busy = state != STATE_FREE;

  // next step once every answer is in
  state_t            decided_state;
  logic [OP_W-1:0]   decided_op;
  logic [SLICES-1:0] decided_target;
  logic              decided_bound;
  logic [2:0]        decided_event;
  logic              decided_result;
  logic [2:0]        decided_code;

  always_comb begin
    decided_state = STATE_FREE;
    decided_op = op;
    decided_target = target;
    decided_bound = bound;
    decided_event = EV_LEARNED;
    decided_result = 1'b0;
    decided_code = RESULT_DONE;

    case (kind)
      KIND_LEARN: begin
        if (op == OP_QUERY) begin
          if (found != '0) begin
            decided_state = STATE_SEND;
            decided_op = OP_INSTALL;
            decided_target = mask;
            decided_bound = 1'b1;
          end else begin
            decided_state = STATE_VP;
          end
        end else if (op == OP_INSTALL && !failed_any) begin
          decided_state = STATE_EVENT;
          decided_event = EV_LEARNED;
        end else if (op == OP_INSTALL && done != '0) begin
          decided_state = STATE_SEND;
          decided_op = OP_DELETE;
          decided_target = done;
          decided_bound = present_any;
        end else if (op == OP_INSTALL) begin
          decided_state = STATE_EVENT;
          decided_event = EV_INSTALL_FAILED;
          decided_bound = present_any;
        end else begin
          decided_state = STATE_EVENT;
          decided_event = EV_INSTALL_FAILED;
        end
      end

      KIND_AGE: begin
        if (op == OP_QUERY) begin
          if (found != '0 && idle == found) begin
            decided_state = STATE_SEND;
            decided_op = OP_DELETE_IF_IDLE;
            decided_target = found;
          end else if (expiring != '0) begin
            decided_state = STATE_SEND;
            decided_op = OP_SET_OLD;
            decided_target = expiring;
          end
        end else if (op == OP_DELETE_IF_IDLE) begin
          if (!kept_any) begin
            decided_state = STATE_EVENT;
            decided_event = EV_AGED_OUT;
          end else if (done != '0) begin
            decided_state = STATE_SEND;
            decided_op = OP_INSTALL;
            decided_target = done;
          end
        end else if (op == OP_INSTALL && failed_any) begin
          decided_state = STATE_EVENT;
          decided_event = EV_INSTALL_FAILED;
          decided_bound = 1'b1;
        end
      end

      KIND_INSTALL: begin
        if (op == OP_INSTALL && failed_any && done != '0) begin
          decided_state = STATE_SEND;
          decided_op = OP_DELETE;
          decided_target = done;
        end else begin
          decided_result = 1'b1;
          decided_code = (op == OP_INSTALL && !failed_any) ? RESULT_DONE : RESULT_FAILED;
        end
      end

      default: begin
        decided_result = 1'b1;
        decided_code = (done != '0) ? RESULT_DONE : RESULT_ABSENT;
      end
    endcase
  end

  // lowest slice that found the key so far
  logic lowest_found;

  assign lowest_found = (found & ((SLICES'(1) << answer_slice) - 1'b1)) == '0;

  // steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_FREE;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      case (state)
        STATE_SEND: begin
          if (issue_grant && op == OP_EGRESS_WRITE) begin
            op <= OP_INSTALL;
            target <= mask;
          end else if (issue_grant) begin
            state <= STATE_WAIT;
          end
        end

        STATE_WAIT: begin
          if (pending == '0) begin
            state <= decided_state;
            op <= decided_op;
            target <= decided_target;
            bound <= decided_bound;
            event_type <= decided_event;
            result_valid <= decided_result;
            result_code <= decided_code;
          end
        end

        STATE_VP: begin
          if (vp_grant && vp_empty) begin
            state <= STATE_FREE;
          end else if (vp_grant) begin
            state <= STATE_SEND;
            vp <= vp_head;
            op <= OP_EGRESS_WRITE;
            target <= '1;
          end
        end

        STATE_EVENT: begin
          if (event_grant) begin
            state <= STATE_FREE;
          end
        end

        default: begin
          if (allocate) begin
            state <= STATE_SEND;
            kind <= allocate_kind;
            key <= allocate_key;
            mask <= allocate_mask;
            vp <= allocate_vp;
            slice <= allocate_slice;
            bound <= 1'b0;
            target <= allocate_mask;
            case (allocate_kind)
              KIND_INSTALL: op <= OP_INSTALL;
              KIND_DELETE: op <= OP_DELETE;
              default: op <= OP_QUERY;
            endcase
          end
        end
      endcase

      // answers of the current step
      if (state == STATE_SEND && issue_grant) begin
        pending <= target;
        found <= '0;
        expiring <= '0;
        idle <= '0;
        done <= '0;
        present_any <= 1'b0;
        failed_any <= 1'b0;
        kept_any <= 1'b0;
      end else if (state == STATE_WAIT && answer) begin
        pending[answer_slice] <= 1'b0;
        case (answer_status)
          ST_FOUND: begin
            found[answer_slice] <= 1'b1;
            if (answer_age == AGE_EXPIRING) begin
              expiring[answer_slice] <= 1'b1;
            end
            if (answer_age == AGE_OLD || answer_age == AGE_EXPIRING) begin
              idle[answer_slice] <= 1'b1;
            end
            if (lowest_found) begin
              vp <= answer_vp;
            end
          end
          ST_DONE: done[answer_slice] <= 1'b1;
          ST_PRESENT: present_any <= 1'b1;
          ST_FAILED: failed_any <= 1'b1;
          ST_KEPT: kept_any <= 1'b1;
          default: begin
          end
        endcase
      end
    end
  end

  // operation of the current step
  assign issue_request = state == STATE_SEND;
  assign issue_op = op;
  assign issue_target = target;

  always_comb begin
    issue_addr = BC_ADDR_W'(INDEX);
    issue_data = BC_DATA_W'(key);
    if (op == OP_EGRESS_WRITE) begin
      issue_addr = vp;
      issue_data = BC_DATA_W'({1'b1, key, 2'b00});
    end else if (op == OP_INSTALL) begin
      issue_data = BC_DATA_W'({vp, key});
    end
  end

  assign vp_request = state == STATE_VP;

  assign event_request = state == STATE_EVENT;
  assign event_record = {event_type, bound, slice, vp, key};

endmodule
