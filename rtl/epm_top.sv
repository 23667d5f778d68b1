// Top of the extended-port mapper: eight slices, one per pipe, and the shared logic that learns,
// ages and serves software. The pipe ports go straight to the slices. Upstream messages pass
// through one receiver per slice to the learn unit and the command unit, and their operations reach
// the slices through one broadcast metered by each slice's credits.
module epm_top
  import epm_pkg::*;
  import epm_top_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         fabric_clk,
  input  logic                         core_rst_n,
  input  logic                         fabric_rst_n,

  input  logic [SLICES-1:0]            ig_valid,
  input  logic [SLICES*TAG_W-1:0]      ig_tag,
  input  logic [SLICES*PORT_W-1:0]     ig_port,
  input  logic [SLICES*GRP_W-1:0]      ig_grp,
  input  logic [SLICES*ECID_W-1:0]     ig_ecid,
  output logic [SLICES-1:0]            ig_res_valid,
  output logic [SLICES*TAG_W-1:0]      ig_res_tag,
  output logic [SLICES-1:0]            ig_res_hit,
  output logic [SLICES*VP_W-1:0]       ig_res_vp,

  input  logic [SLICES-1:0]            eg_valid,
  input  logic [SLICES*VP_W-1:0]       eg_vp,
  input  logic [SLICES*ECID_W-1:0]     eg_src_ecid,
  input  logic [SLICES*3-1:0]          eg_pcp,
  input  logic [SLICES-1:0]            eg_dei,
  output logic [SLICES-1:0]            eg_res_valid,
  output logic [SLICES-1:0]            eg_res_hit,
  output logic [SLICES*64-1:0]         eg_res_etag,
  output logic [SLICES*LAG_W-1:0]      eg_res_lag,

  input  logic                         ahb_hsel,
  input  logic [15:0]                  ahb_haddr,
  input  logic [1:0]                   ahb_htrans,
  input  logic                         ahb_hwrite,
  input  logic [2:0]                   ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                   ahb_hburst,
  input  logic [3:0]                   ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                  ahb_hwdata,
  input  logic                         ahb_hready,
  output logic                         ahb_hreadyout,
  output logic                         ahb_hresp,
  output logic [31:0]                  ahb_hrdata,
  output logic                         ahb_irq,

  input  logic                         scan_en,
  input  logic                         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  localparam int SLICE_W = $clog2(SLICES);
  localparam int OWN_SCAN_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_FABRIC_SCAN_CHAINS;

  // resets
  logic core_rst_sync_n;
  logic fabric_rst_sync_n;

  epm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  epm_reset_sync u_fabric_reset_sync (
    .clk       (fabric_clk),
    .rst_in_n  (fabric_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (fabric_rst_sync_n)
  );

  // unit resets
  // The synchronized core reset drives only the slices' pins, which register it once more, and one
  // register for each unit here, so that the units and the slices leave reset at the same edge and
  // no copy drives more than a few hundred flip-flops. The copies are equal, and the synthesis
  // script keeps them apart.
  logic cross_rst_n;
  logic regs_rst_n;
  logic lag_rst_n;
  logic queue_rst_n;
  logic receive_rst_n;
  logic learn_rst_n;
  logic broadcast_rst_n;

  always_ff @(posedge core_clk) begin
    cross_rst_n <= core_rst_sync_n;
    regs_rst_n <= core_rst_sync_n;
    lag_rst_n <= core_rst_sync_n;
    queue_rst_n <= core_rst_sync_n;
    receive_rst_n <= core_rst_sync_n;
    learn_rst_n <= core_rst_sync_n;
    broadcast_rst_n <= core_rst_sync_n;
  end

  // AHB slave and crossing
  logic        request;
  logic [15:0] address_held;
  logic        write_held;
  logic [31:0] wdata_held;
  logic        acknowledge;
  logic [31:0] rdata_held;
  logic        error_held;
  logic        irq;

  epm_ahb_slave u_ahb (
    .clk             (fabric_clk),
    .rst_n           (fabric_rst_sync_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq),
    .core_rst_sync_n (cross_rst_n),
    .core_irq        (irq),
    .request         (request),
    .address_held    (address_held),
    .write_held      (write_held),
    .wdata_held      (wdata_held),
    .acknowledge     (acknowledge),
    .rdata_held      (rdata_held),
    .error_held      (error_held)
  );

  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic        access_error;

  epm_cross_core u_cross (
    .clk          (core_clk),
    .rst_n        (cross_rst_n),
    .request      (request),
    .address_held (address_held),
    .write_held   (write_held),
    .wdata_held   (wdata_held),
    .acknowledge  (acknowledge),
    .rdata_held   (rdata_held),
    .error_held   (error_held),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  // registers
  logic                                 learn_enable;
  logic                                 slices_ready;
  logic                                 free_push;
  logic [VP_W-1:0]                      free_push_vp;
  logic                                 free_pop;
  logic [VP_W-1:0]                      free_head;
  logic                                 free_empty;
  logic                                 free_full;
  logic [$clog2(FREE_LIST_DEPTH+1)-1:0] free_count;
  logic                                 event_push;
  logic [EVENT_W-1:0]                   event_record;
  logic                                 event_pop;
  logic [EVENT_W-1:0]                   event_head;
  logic                                 event_empty;
  logic                                 event_full;
  logic [$clog2(EVENT_DEPTH+1)-1:0]     event_count;
  logic                                 command_start;
  logic                                 command_arg0_write;
  logic                                 command_arg1_write;
  logic [31:0]                          command_arg0;
  logic [15:0]                          command_arg1;
  logic                                 command_busy;
  logic [2:0]                           command_result;
  logic [UP_DATA_W-1:0]                 command_read_data;
  logic                                 lag_write;
  logic [LAG_W-1:0]                     register_lag;
  logic [SLICES-1:0]                    register_mask;
  logic                                 count_duplicate;
  logic                                 count_no_vp;
  logic                                 count_wrong_lag;
  logic                                 count_report_drop;
  logic                                 count_event_drop;
  logic                                 count_learned;

  epm_regs u_regs (
    .clk                (core_clk),
    .rst_n              (regs_rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .access_error       (access_error),
    .learn_enable       (learn_enable),
    .irq                (irq),
    .slices_ready       (slices_ready),
    .free_push          (free_push),
    .free_push_vp       (free_push_vp),
    .free_empty         (free_empty),
    .free_full          (free_full),
    .free_count         (free_count),
    .event_pop          (event_pop),
    .event_head         (event_head),
    .event_empty        (event_empty),
    .event_count        (event_count),
    .command_start      (command_start),
    .command_arg0_write (command_arg0_write),
    .command_arg1_write (command_arg1_write),
    .command_arg0       (command_arg0),
    .command_arg1       (command_arg1),
    .command_busy       (command_busy),
    .command_result     (command_result),
    .command_read_data  (command_read_data),
    .lag_write          (lag_write),
    .lag_index          (register_lag),
    .lag_mask           (register_mask),
    .count_duplicate    (count_duplicate),
    .count_no_vp        (count_no_vp),
    .count_wrong_lag    (count_wrong_lag),
    .count_report_drop  (count_report_drop),
    .count_event_drop   (count_event_drop),
    .count_learned      (count_learned)
  );

  // LAG masks
  logic [LAG_W-1:0]  learn_lag;
  logic [SLICES-1:0] learn_mask;

  epm_regs_lag_mask u_lag_mask (
    .clk           (core_clk),
    .rst_n         (lag_rst_n),
    .scan_mode     (scan_mode),
    .write         (lag_write),
    .write_lag     (register_lag),
    .write_mask    (access_wdata[SLICES-1:0]),
    .register_lag  (register_lag),
    .register_mask (register_mask),
    .learn_lag     (learn_lag),
    .learn_mask    (learn_mask)
  );

  // free list
  epm_free_list u_free_list (
    .clk       (core_clk),
    .rst_n     (queue_rst_n),
    .scan_mode (scan_mode),
    .push      (free_push),
    .push_vp   (free_push_vp),
    .pop       (free_pop),
    .head      (free_head),
    .empty     (free_empty),
    .full      (free_full),
    .count     (free_count)
  );

  // event queue
  epm_event_queue u_event_queue (
    .clk        (core_clk),
    .rst_n      (queue_rst_n),
    .scan_mode  (scan_mode),
    .push       (event_push),
    .push_event (event_record),
    .pop        (event_pop),
    .head       (event_head),
    .empty      (event_empty),
    .full       (event_full),
    .count      (event_count)
  );

  assign count_event_drop = event_push && event_full;
  assign count_learned = event_push && !event_full && event_record[EVENT_W-1 -: 3] == EV_LEARNED;

  // receivers
  logic [SLICES-1:0]           up_valid;
  logic [SLICES-1:0]           up_ready;
  logic [SLICES*UP_TYPE_W-1:0] up_type;
  logic [SLICES*UP_DATA_W-1:0] up_data;
  logic [SLICES-1:0]           message_valid;
  logic [SLICES*UP_TYPE_W-1:0] message_type;
  logic [SLICES*UP_DATA_W-1:0] message_data;
  logic [SLICES-1:0]           message_take;

  for (genvar s = 0; s < SLICES; s++) begin : gen_receiver
    epm_receiver u_receiver (
      .clk           (core_clk),
      .rst_n         (receive_rst_n),
      .up_valid      (up_valid[s]),
      .up_type       (up_type[s*UP_TYPE_W +: UP_TYPE_W]),
      .up_data       (up_data[s*UP_DATA_W +: UP_DATA_W]),
      .up_ready      (up_ready[s]),
      .message_valid (message_valid[s]),
      .message_type  (message_type[s*UP_TYPE_W +: UP_TYPE_W]),
      .message_data  (message_data[s*UP_DATA_W +: UP_DATA_W]),
      .message_take  (message_take[s])
    );
  end

  logic                  dispatch_learn;
  logic                  dispatch_answer;
  logic                  dispatch_expiring;
  logic                  dispatch_read_data;
  logic [SLICE_W-1:0]    dispatch_slice;
  logic [UP_DATA_W-1:0]  dispatch_data;
  logic [INFLIGHT_W-1:0] dispatch_next_tag;

  epm_top_dispatch u_dispatch (
    .clk             (core_clk),
    .rst_n           (receive_rst_n),
    .message_valid   (message_valid),
    .message_type    (message_type),
    .message_data    (message_data),
    .message_take    (message_take),
    .learn_valid     (dispatch_learn),
    .answer_valid    (dispatch_answer),
    .expiring_valid  (dispatch_expiring),
    .read_data_valid (dispatch_read_data),
    .slice           (dispatch_slice),
    .data            (dispatch_data),
    .next_tag        (dispatch_next_tag)
  );

  // command unit
  logic                 command_op_valid;
  logic [OP_W-1:0]      command_op;
  logic [BC_ADDR_W-1:0] command_op_addr;
  logic [BC_DATA_W-1:0] command_op_data;
  logic [SLICES-1:0]    command_op_target;
  logic                 command_op_accept;
  logic                 command_table_valid;
  logic                 command_table_delete;
  logic [KEY_W-1:0]     command_table_key;
  logic [VP_W-1:0]      command_table_vp;
  logic                 command_table_accept;
  logic                 command_table_result_valid;
  logic [2:0]           command_table_result_code;

  epm_regs_command u_command (
    .clk                (core_clk),
    .rst_n              (regs_rst_n),
    .start              (command_start),
    .command_op         (access_wdata[OP_W-1:0]),
    .command_mask       (access_wdata[8 +: SLICES]),
    .arg0_write         (command_arg0_write),
    .arg1_write         (command_arg1_write),
    .write_data         (access_wdata),
    .arg0               (command_arg0),
    .arg1               (command_arg1),
    .busy               (command_busy),
    .result             (command_result),
    .read_data          (command_read_data),
    .op_valid           (command_op_valid),
    .op                 (command_op),
    .op_addr            (command_op_addr),
    .op_data            (command_op_data),
    .op_target          (command_op_target),
    .op_accept          (command_op_accept),
    .table_valid        (command_table_valid),
    .table_delete       (command_table_delete),
    .table_key          (command_table_key),
    .table_vp           (command_table_vp),
    .table_accept       (command_table_accept),
    .table_result_valid (command_table_result_valid),
    .table_result_code  (command_table_result_code),
    .read_data_valid    (dispatch_read_data),
    .read_data_message  (dispatch_data)
  );

  // learn unit
  logic                 learn_op_valid;
  logic [OP_W-1:0]      learn_op;
  logic [BC_ADDR_W-1:0] learn_op_addr;
  logic [BC_DATA_W-1:0] learn_op_data;
  logic [SLICES-1:0]    learn_op_target;
  logic                 learn_op_accept;
  logic [SLICES-1:0]    ingress_hint;
  logic [SLICES-1:0]    egress_hint;
  logic [SLICES-1:0]    crd_lrn;

  epm_learn u_learn (
    .clk               (core_clk),
    .rst_n             (learn_rst_n),
    .learn_enable      (learn_enable),
    .learn_valid       (dispatch_learn),
    .answer_valid      (dispatch_answer),
    .expiring_valid    (dispatch_expiring),
    .message_slice     (dispatch_slice),
    .next_tag          (dispatch_next_tag),
    .message_data      (dispatch_data),
    .crd_lrn           (crd_lrn),
    .command_valid     (command_table_valid),
    .command_delete    (command_table_delete),
    .command_key       (command_table_key),
    .command_vp        (command_table_vp),
    .command_accept    (command_table_accept),
    .result_valid      (command_table_result_valid),
    .result_code       (command_table_result_code),
    .lag_index         (learn_lag),
    .lag_mask          (learn_mask),
    .vp_pop            (free_pop),
    .vp_empty          (free_empty),
    .vp_head           (free_head),
    .event_push        (event_push),
    .event_record      (event_record),
    .op_valid          (learn_op_valid),
    .op                (learn_op),
    .op_addr           (learn_op_addr),
    .op_data           (learn_op_data),
    .op_target         (learn_op_target),
    .op_accept         (learn_op_accept),
    .ingress_hint      (ingress_hint),
    .egress_hint       (egress_hint),
    .count_duplicate   (count_duplicate),
    .count_no_vp       (count_no_vp),
    .count_wrong_lag   (count_wrong_lag),
    .count_report_drop (count_report_drop)
  );

  // broadcast
  logic [SLICES-1:0]    bc_valid;
  logic [OP_W-1:0]      bc_op;
  logic [BC_ADDR_W-1:0] bc_addr;
  logic [BC_DATA_W-1:0] bc_data;
  logic [SLICES-1:0]    crd_ig;
  logic [SLICES-1:0]    crd_eg;

  epm_broadcast u_broadcast (
    .clk            (core_clk),
    .rst_n          (broadcast_rst_n),
    .learn_valid    (learn_op_valid),
    .learn_op       (learn_op),
    .learn_addr     (learn_op_addr),
    .learn_data     (learn_op_data),
    .learn_target   (learn_op_target),
    .learn_accept   (learn_op_accept),
    .command_valid  (command_op_valid),
    .command_op     (command_op),
    .command_addr   (command_op_addr),
    .command_data   (command_op_data),
    .command_target (command_op_target),
    .command_accept (command_op_accept),
    .bc_valid       (bc_valid),
    .bc_op          (bc_op),
    .bc_addr        (bc_addr),
    .bc_data        (bc_data),
    .crd_ig         (crd_ig),
    .crd_eg         (crd_eg),
    .ingress_hint   (ingress_hint),
    .egress_hint    (egress_hint),
    .ready          (slices_ready)
  );

  // The top's own chains are inserted by the flow, so they read 0 here.
  assign scan_out[OWN_SCAN_CHAINS-1:0] = '0;

  // E-TAG zero bits
  // The TPID's zero bits and the reserved bits leave a slice from tie cells, so the slice's
  // timing model has no arc for them. They are driven here instead.
  localparam logic [63:0] ETAG_ZERO_BITS = 64'h76C0_0000_C000_0000;

  logic [SLICES*64-1:0] slice_etag;

  for (genvar p = 0; p < SLICES; p++) begin : gen_etag
    assign eg_res_etag[p*64 +: 64] = slice_etag[p*64 +: 64] & ~ETAG_ZERO_BITS;
  end

  // slice 0
  epm_slice u_slice_0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .ig_valid     (ig_valid[0]),
    .ig_tag       (ig_tag[0*TAG_W +: TAG_W]),
    .ig_port      (ig_port[0*PORT_W +: PORT_W]),
    .ig_grp       (ig_grp[0*GRP_W +: GRP_W]),
    .ig_ecid      (ig_ecid[0*ECID_W +: ECID_W]),
    .ig_res_valid (ig_res_valid[0]),
    .ig_res_tag   (ig_res_tag[0*TAG_W +: TAG_W]),
    .ig_res_hit   (ig_res_hit[0]),
    .ig_res_vp    (ig_res_vp[0*VP_W +: VP_W]),
    .eg_valid     (eg_valid[0]),
    .eg_vp        (eg_vp[0*VP_W +: VP_W]),
    .eg_src_ecid  (eg_src_ecid[0*ECID_W +: ECID_W]),
    .eg_pcp       (eg_pcp[0*3 +: 3]),
    .eg_dei       (eg_dei[0]),
    .eg_res_valid (eg_res_valid[0]),
    .eg_res_hit   (eg_res_hit[0]),
    .eg_res_etag  (slice_etag[0*64 +: 64]),
    .eg_res_lag   (eg_res_lag[0*LAG_W +: LAG_W]),
    .bc_valid     (bc_valid[0]),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid[0]),
    .up_ready     (up_ready[0]),
    .up_type      (up_type[0*UP_TYPE_W +: UP_TYPE_W]),
    .up_data      (up_data[0*UP_DATA_W +: UP_DATA_W]),
    .crd_ig       (crd_ig[0]),
    .crd_eg       (crd_eg[0]),
    .crd_lrn      (crd_lrn[0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[OWN_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[OWN_SCAN_CHAINS + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // slice 1
  epm_slice u_slice_1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .ig_valid     (ig_valid[1]),
    .ig_tag       (ig_tag[1*TAG_W +: TAG_W]),
    .ig_port      (ig_port[1*PORT_W +: PORT_W]),
    .ig_grp       (ig_grp[1*GRP_W +: GRP_W]),
    .ig_ecid      (ig_ecid[1*ECID_W +: ECID_W]),
    .ig_res_valid (ig_res_valid[1]),
    .ig_res_tag   (ig_res_tag[1*TAG_W +: TAG_W]),
    .ig_res_hit   (ig_res_hit[1]),
    .ig_res_vp    (ig_res_vp[1*VP_W +: VP_W]),
    .eg_valid     (eg_valid[1]),
    .eg_vp        (eg_vp[1*VP_W +: VP_W]),
    .eg_src_ecid  (eg_src_ecid[1*ECID_W +: ECID_W]),
    .eg_pcp       (eg_pcp[1*3 +: 3]),
    .eg_dei       (eg_dei[1]),
    .eg_res_valid (eg_res_valid[1]),
    .eg_res_hit   (eg_res_hit[1]),
    .eg_res_etag  (slice_etag[1*64 +: 64]),
    .eg_res_lag   (eg_res_lag[1*LAG_W +: LAG_W]),
    .bc_valid     (bc_valid[1]),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid[1]),
    .up_ready     (up_ready[1]),
    .up_type      (up_type[1*UP_TYPE_W +: UP_TYPE_W]),
    .up_data      (up_data[1*UP_DATA_W +: UP_DATA_W]),
    .crd_ig       (crd_ig[1]),
    .crd_eg       (crd_eg[1]),
    .crd_lrn      (crd_lrn[1]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[OWN_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[OWN_SCAN_CHAINS + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // slice 2
  epm_slice u_slice_2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .ig_valid     (ig_valid[2]),
    .ig_tag       (ig_tag[2*TAG_W +: TAG_W]),
    .ig_port      (ig_port[2*PORT_W +: PORT_W]),
    .ig_grp       (ig_grp[2*GRP_W +: GRP_W]),
    .ig_ecid      (ig_ecid[2*ECID_W +: ECID_W]),
    .ig_res_valid (ig_res_valid[2]),
    .ig_res_tag   (ig_res_tag[2*TAG_W +: TAG_W]),
    .ig_res_hit   (ig_res_hit[2]),
    .ig_res_vp    (ig_res_vp[2*VP_W +: VP_W]),
    .eg_valid     (eg_valid[2]),
    .eg_vp        (eg_vp[2*VP_W +: VP_W]),
    .eg_src_ecid  (eg_src_ecid[2*ECID_W +: ECID_W]),
    .eg_pcp       (eg_pcp[2*3 +: 3]),
    .eg_dei       (eg_dei[2]),
    .eg_res_valid (eg_res_valid[2]),
    .eg_res_hit   (eg_res_hit[2]),
    .eg_res_etag  (slice_etag[2*64 +: 64]),
    .eg_res_lag   (eg_res_lag[2*LAG_W +: LAG_W]),
    .bc_valid     (bc_valid[2]),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid[2]),
    .up_ready     (up_ready[2]),
    .up_type      (up_type[2*UP_TYPE_W +: UP_TYPE_W]),
    .up_data      (up_data[2*UP_DATA_W +: UP_DATA_W]),
    .crd_ig       (crd_ig[2]),
    .crd_eg       (crd_eg[2]),
    .crd_lrn      (crd_lrn[2]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[OWN_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[OWN_SCAN_CHAINS + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // slice 3
  epm_slice u_slice_3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .ig_valid     (ig_valid[3]),
    .ig_tag       (ig_tag[3*TAG_W +: TAG_W]),
    .ig_port      (ig_port[3*PORT_W +: PORT_W]),
    .ig_grp       (ig_grp[3*GRP_W +: GRP_W]),
    .ig_ecid      (ig_ecid[3*ECID_W +: ECID_W]),
    .ig_res_valid (ig_res_valid[3]),
    .ig_res_tag   (ig_res_tag[3*TAG_W +: TAG_W]),
    .ig_res_hit   (ig_res_hit[3]),
    .ig_res_vp    (ig_res_vp[3*VP_W +: VP_W]),
    .eg_valid     (eg_valid[3]),
    .eg_vp        (eg_vp[3*VP_W +: VP_W]),
    .eg_src_ecid  (eg_src_ecid[3*ECID_W +: ECID_W]),
    .eg_pcp       (eg_pcp[3*3 +: 3]),
    .eg_dei       (eg_dei[3]),
    .eg_res_valid (eg_res_valid[3]),
    .eg_res_hit   (eg_res_hit[3]),
    .eg_res_etag  (slice_etag[3*64 +: 64]),
    .eg_res_lag   (eg_res_lag[3*LAG_W +: LAG_W]),
    .bc_valid     (bc_valid[3]),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid[3]),
    .up_ready     (up_ready[3]),
    .up_type      (up_type[3*UP_TYPE_W +: UP_TYPE_W]),
    .up_data      (up_data[3*UP_DATA_W +: UP_DATA_W]),
    .crd_ig       (crd_ig[3]),
    .crd_eg       (crd_eg[3]),
    .crd_lrn      (crd_lrn[3]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[OWN_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[OWN_SCAN_CHAINS + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // slice 4
  epm_slice u_slice_4 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .ig_valid     (ig_valid[4]),
    .ig_tag       (ig_tag[4*TAG_W +: TAG_W]),
    .ig_port      (ig_port[4*PORT_W +: PORT_W]),
    .ig_grp       (ig_grp[4*GRP_W +: GRP_W]),
    .ig_ecid      (ig_ecid[4*ECID_W +: ECID_W]),
    .ig_res_valid (ig_res_valid[4]),
    .ig_res_tag   (ig_res_tag[4*TAG_W +: TAG_W]),
    .ig_res_hit   (ig_res_hit[4]),
    .ig_res_vp    (ig_res_vp[4*VP_W +: VP_W]),
    .eg_valid     (eg_valid[4]),
    .eg_vp        (eg_vp[4*VP_W +: VP_W]),
    .eg_src_ecid  (eg_src_ecid[4*ECID_W +: ECID_W]),
    .eg_pcp       (eg_pcp[4*3 +: 3]),
    .eg_dei       (eg_dei[4]),
    .eg_res_valid (eg_res_valid[4]),
    .eg_res_hit   (eg_res_hit[4]),
    .eg_res_etag  (slice_etag[4*64 +: 64]),
    .eg_res_lag   (eg_res_lag[4*LAG_W +: LAG_W]),
    .bc_valid     (bc_valid[4]),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid[4]),
    .up_ready     (up_ready[4]),
    .up_type      (up_type[4*UP_TYPE_W +: UP_TYPE_W]),
    .up_data      (up_data[4*UP_DATA_W +: UP_DATA_W]),
    .crd_ig       (crd_ig[4]),
    .crd_eg       (crd_eg[4]),
    .crd_lrn      (crd_lrn[4]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[OWN_SCAN_CHAINS + 4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[OWN_SCAN_CHAINS + 4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // slice 5
  epm_slice u_slice_5 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .ig_valid     (ig_valid[5]),
    .ig_tag       (ig_tag[5*TAG_W +: TAG_W]),
    .ig_port      (ig_port[5*PORT_W +: PORT_W]),
    .ig_grp       (ig_grp[5*GRP_W +: GRP_W]),
    .ig_ecid      (ig_ecid[5*ECID_W +: ECID_W]),
    .ig_res_valid (ig_res_valid[5]),
    .ig_res_tag   (ig_res_tag[5*TAG_W +: TAG_W]),
    .ig_res_hit   (ig_res_hit[5]),
    .ig_res_vp    (ig_res_vp[5*VP_W +: VP_W]),
    .eg_valid     (eg_valid[5]),
    .eg_vp        (eg_vp[5*VP_W +: VP_W]),
    .eg_src_ecid  (eg_src_ecid[5*ECID_W +: ECID_W]),
    .eg_pcp       (eg_pcp[5*3 +: 3]),
    .eg_dei       (eg_dei[5]),
    .eg_res_valid (eg_res_valid[5]),
    .eg_res_hit   (eg_res_hit[5]),
    .eg_res_etag  (slice_etag[5*64 +: 64]),
    .eg_res_lag   (eg_res_lag[5*LAG_W +: LAG_W]),
    .bc_valid     (bc_valid[5]),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid[5]),
    .up_ready     (up_ready[5]),
    .up_type      (up_type[5*UP_TYPE_W +: UP_TYPE_W]),
    .up_data      (up_data[5*UP_DATA_W +: UP_DATA_W]),
    .crd_ig       (crd_ig[5]),
    .crd_eg       (crd_eg[5]),
    .crd_lrn      (crd_lrn[5]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[OWN_SCAN_CHAINS + 5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[OWN_SCAN_CHAINS + 5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // slice 6
  epm_slice u_slice_6 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .ig_valid     (ig_valid[6]),
    .ig_tag       (ig_tag[6*TAG_W +: TAG_W]),
    .ig_port      (ig_port[6*PORT_W +: PORT_W]),
    .ig_grp       (ig_grp[6*GRP_W +: GRP_W]),
    .ig_ecid      (ig_ecid[6*ECID_W +: ECID_W]),
    .ig_res_valid (ig_res_valid[6]),
    .ig_res_tag   (ig_res_tag[6*TAG_W +: TAG_W]),
    .ig_res_hit   (ig_res_hit[6]),
    .ig_res_vp    (ig_res_vp[6*VP_W +: VP_W]),
    .eg_valid     (eg_valid[6]),
    .eg_vp        (eg_vp[6*VP_W +: VP_W]),
    .eg_src_ecid  (eg_src_ecid[6*ECID_W +: ECID_W]),
    .eg_pcp       (eg_pcp[6*3 +: 3]),
    .eg_dei       (eg_dei[6]),
    .eg_res_valid (eg_res_valid[6]),
    .eg_res_hit   (eg_res_hit[6]),
    .eg_res_etag  (slice_etag[6*64 +: 64]),
    .eg_res_lag   (eg_res_lag[6*LAG_W +: LAG_W]),
    .bc_valid     (bc_valid[6]),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid[6]),
    .up_ready     (up_ready[6]),
    .up_type      (up_type[6*UP_TYPE_W +: UP_TYPE_W]),
    .up_data      (up_data[6*UP_DATA_W +: UP_DATA_W]),
    .crd_ig       (crd_ig[6]),
    .crd_eg       (crd_eg[6]),
    .crd_lrn      (crd_lrn[6]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[OWN_SCAN_CHAINS + 6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[OWN_SCAN_CHAINS + 6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // slice 7
  epm_slice u_slice_7 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_sync_n),
    .ig_valid     (ig_valid[7]),
    .ig_tag       (ig_tag[7*TAG_W +: TAG_W]),
    .ig_port      (ig_port[7*PORT_W +: PORT_W]),
    .ig_grp       (ig_grp[7*GRP_W +: GRP_W]),
    .ig_ecid      (ig_ecid[7*ECID_W +: ECID_W]),
    .ig_res_valid (ig_res_valid[7]),
    .ig_res_tag   (ig_res_tag[7*TAG_W +: TAG_W]),
    .ig_res_hit   (ig_res_hit[7]),
    .ig_res_vp    (ig_res_vp[7*VP_W +: VP_W]),
    .eg_valid     (eg_valid[7]),
    .eg_vp        (eg_vp[7*VP_W +: VP_W]),
    .eg_src_ecid  (eg_src_ecid[7*ECID_W +: ECID_W]),
    .eg_pcp       (eg_pcp[7*3 +: 3]),
    .eg_dei       (eg_dei[7]),
    .eg_res_valid (eg_res_valid[7]),
    .eg_res_hit   (eg_res_hit[7]),
    .eg_res_etag  (slice_etag[7*64 +: 64]),
    .eg_res_lag   (eg_res_lag[7*LAG_W +: LAG_W]),
    .bc_valid     (bc_valid[7]),
    .bc_op        (bc_op),
    .bc_addr      (bc_addr),
    .bc_data      (bc_data),
    .up_valid     (up_valid[7]),
    .up_ready     (up_ready[7]),
    .up_type      (up_type[7*UP_TYPE_W +: UP_TYPE_W]),
    .up_data      (up_data[7*UP_DATA_W +: UP_DATA_W]),
    .crd_ig       (crd_ig[7]),
    .crd_eg       (crd_eg[7]),
    .crd_lrn      (crd_lrn[7]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[OWN_SCAN_CHAINS + 7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out     (scan_out[OWN_SCAN_CHAINS + 7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

endmodule
