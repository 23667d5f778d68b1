// Core side of the AHB crossing. A request seen high gets one answer, held in rdata_held and
// error_held, and acknowledge stays high until the request is seen low again. This side alone
// decides each request: out of reset it carries the access out and answers with its result; while
// the crossing is in reset it answers ERROR and carries nothing out. An answer that is being taken
// stays held through a core reset until the request falls, since the fabric side may still take it.
module epm_cross_core (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [15:0] address_held,
  input  logic        write_held,
  input  logic [31:0] wdata_held,
  output logic        acknowledge,
  output logic [31:0] rdata_held,
  output logic        error_held,

  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ACCESS,
    STATE_HOLD
  } state_t;

  state_t state;

  // The synchronizer has no reset, so that the crossing sees a request while it is in reset too.
  logic request_synced;

  epm_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // In reset a request is answered ERROR at once, and a held answer stays until its request falls.
      if (!(state == STATE_HOLD && request_synced)) begin
        if (request_synced) begin
          state <= STATE_HOLD;
        end else begin
          state <= STATE_IDLE;
        end
        acknowledge <= request_synced;
        rdata_held <= '0;
        error_held <= 1'b1;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_synced) begin
            state <= STATE_ACCESS;
          end
        end

        STATE_ACCESS: begin
          state <= STATE_HOLD;
          acknowledge <= 1'b1;
          rdata_held <= access_rdata;
          error_held <= access_error;
        end

        default: begin
          if (!request_synced) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // transfer taken while the request is seen high
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && request_synced) begin
      access_write <= write_held;
      access_addr <= address_held;
      access_wdata <= wdata_held;
    end
  end

  assign access_valid = state == STATE_ACCESS;

  // The answer does not change from the acknowledge's rise until the fabric side has taken it, which
  // it does at the edge where it lowers the request. Through that window the crossing is in
  // STATE_HOLD with the synchronized request high, and the check is limited to such cycles, so that
  // a start from an arbitrary state is not judged before the resets have acted.
  answer_held : assert property (@(posedge clk)
      !$past(acknowledge && request && request_synced && state == STATE_HOLD)
      || (rdata_held == $past(rdata_held) && error_held == $past(error_held)))
    else $error("epm_cross_core: the held answer changed while the fabric side could still take it");

endmodule
