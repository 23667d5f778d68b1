// Core side of the AHB crossing. A request seen high starts one access from core registers, the
// answer is held in rdata_held and error_held, and acknowledge stays high until the request is seen
// low again. A request that is still high when the core reset ends was made before the reset, so
// it is answered with an error and never carried out.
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
    STATE_STALE,
    STATE_IDLE,
    STATE_ACCESS,
    STATE_HOLD
  } state_t;

  state_t state;

  // The synchronizer has no reset, so that it shows the request as soon as the core reset ends.
  logic request_synced;

  epm_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_synced)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_STALE;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_STALE: begin
          if (request_synced) begin
            state <= STATE_HOLD;
            acknowledge <= 1'b1;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_IDLE: begin
          if (request_synced) begin
            state <= STATE_ACCESS;
          end
        end

        STATE_ACCESS: begin
          state <= STATE_HOLD;
          acknowledge <= 1'b1;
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

  // answer held while acknowledge is high
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rdata_held <= '0;
      error_held <= 1'b1;
    end else if (state == STATE_ACCESS) begin
      rdata_held <= access_rdata;
      error_held <= access_error;
    end
  end

endmodule
