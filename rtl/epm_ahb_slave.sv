// AHB-Lite slave on fabric_clk and the fabric side of the crossing. Refused transfers get the
// two-cycle ERROR response at once, ID (and STATUS while the core side is in reset) is answered
// here, and every other transfer crosses to the core side by a four-phase request and acknowledge,
// with hreadyout low until the acknowledge has come back. Once the request is raised, the core
// side alone decides the transfer, and its held answer, OKAY or ERROR, is the transfer's answer.
module epm_ahb_slave
  import epm_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_irq,

  input  logic        core_rst_sync_n,
  input  logic        core_irq,

  output logic        request,
  output logic [15:0] address_held,
  output logic        write_held,
  output logic [31:0] wdata_held,
  input  logic        acknowledge,
  input  logic [31:0] rdata_held,
  input  logic        error_held
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LAUNCH,
    STATE_PENDING,
    STATE_ERROR_FIRST,
    STATE_ERROR_SECOND
  } state_t;

  state_t state;

  // Levels from the core side. The synchronizers have no reset, so that the first transfer after a
  // fabric reset already sees the true state of the core side and of the last acknowledge.
  logic acknowledge_synced;
  logic core_ready_synced;
  logic core_ready;

  epm_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  epm_sync u_core_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_sync_n),
    .q     (core_ready_synced)
  );

  epm_sync u_irq_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_irq),
    .q     (ahb_irq)
  );

  // One more stage, so that an access reaches the core side from the 4th edge after its reset.
  always_ff @(posedge clk) begin
    core_ready <= core_ready_synced;
  end

  // address phase
  logic accept;
  logic mapped;
  logic read_only;
  logic refused;
  logic answered_here;

  assign accept = ahb_hsel && (ahb_htrans == 2'b10 || ahb_htrans == 2'b11) && ahb_hready
                  && (state == STATE_IDLE || state == STATE_ERROR_SECOND);

  always_comb begin
    mapped = 1'b0;
    read_only = 1'b0;
    if (ahb_haddr[15:6] == 10'h000) begin
      mapped = ahb_haddr[5:2] != 4'hF;
      case (ahb_haddr[5:0])
        ADDRESS_ID[5:0], ADDRESS_STATUS[5:0], ADDRESS_FREE_COUNT[5:0], ADDRESS_EVENT_COUNT[5:0],
        ADDRESS_EVENT_HEAD0[5:0], ADDRESS_EVENT_HEAD1[5:0], ADDRESS_COMMAND_STATUS[5:0],
        ADDRESS_COMMAND_DATA0[5:0], ADDRESS_COMMAND_DATA1[5:0]: read_only = 1'b1;
        default: read_only = 1'b0;
      endcase
    end else if (ahb_haddr[15:5] == ADDRESS_COUNT_DUPLICATE[15:5]) begin
      mapped = ahb_haddr[4:2] <= ADDRESS_COUNT_LEARNED[4:2];
      read_only = 1'b1;
    end else if (ahb_haddr[15:9] == ADDRESS_LAG_MASK[15:9]) begin
      mapped = 1'b1;
    end
  end

  logic id_read;
  logic status_read;

  assign id_read = ahb_haddr == ADDRESS_ID && !ahb_hwrite;
  assign status_read = ahb_haddr == ADDRESS_STATUS && !ahb_hwrite;
  assign refused = ahb_hsize != 3'd2 || ahb_haddr[1:0] != 2'b00 || !mapped || (ahb_hwrite && read_only)
                   || (!core_ready && !id_read && !status_read);
  assign answered_here = id_read || (status_read && !core_ready);

  // transfer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      ahb_hrdata <= '0;
    end else begin
      ahb_hrdata <= '0;
      case (state)
        STATE_LAUNCH: begin
          if (!core_ready) begin
            state <= STATE_ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!acknowledge_synced) begin
            state <= STATE_PENDING;
            request <= 1'b1;
          end
        end

        STATE_PENDING: begin
          if (acknowledge_synced && error_held) begin
            state <= STATE_ERROR_FIRST;
            request <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (acknowledge_synced) begin
            state <= STATE_IDLE;
            request <= 1'b0;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata <= write_held ? '0 : rdata_held;
          end
        end

        STATE_ERROR_FIRST: begin
          state <= STATE_ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          ahb_hresp <= 1'b0;
          if (accept && refused) begin
            state <= STATE_ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (accept && answered_here) begin
            state <= STATE_IDLE;
            ahb_hrdata <= id_read ? ID_VALUE : 32'h0000_0028;
          end else if (accept) begin
            state <= STATE_LAUNCH;
            ahb_hreadyout <= 1'b0;
          end else begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Held for the core side while the request is high. Nothing is taken during a fabric reset,
  // because the core side may still be taking the abandoned request's fields.
  always_ff @(posedge clk) begin
    if (rst_n && accept) begin
      address_held <= ahb_haddr;
      write_held <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_LAUNCH && core_ready && !acknowledge_synced) begin
      wdata_held <= ahb_hwdata;
    end
  end

endmodule
