// One slice of the mapper, serving one pipe.
// The ingress pipeline looks up the E-TAG key in two hashed banks, and the egress unit maps a VP back to its E-TAG.
// Broadcast operations from the top are carried out one at a time in idle slots of each pipe,
// and answers, learn requests and expiring reports leave on the upstream channel.
module epm_slice
  import epm_pkg::*;
(
  input  logic                         core_clk,
  input  logic                         core_rst_n,

  input  logic                         ig_valid,
  input  logic [TAG_W-1:0]             ig_tag,
  input  logic [PORT_W-1:0]            ig_port,
  input  logic [GRP_W-1:0]             ig_grp,
  input  logic [ECID_W-1:0]            ig_ecid,
  output logic                         ig_res_valid,
  output logic [TAG_W-1:0]             ig_res_tag,
  output logic                         ig_res_hit,
  output logic [VP_W-1:0]              ig_res_vp,

  input  logic                         eg_valid,
  input  logic [VP_W-1:0]              eg_vp,
  input  logic [ECID_W-1:0]            eg_src_ecid,
  input  logic [2:0]                   eg_pcp,
  input  logic                         eg_dei,
  output logic                         eg_res_valid,
  output logic                         eg_res_hit,
  output logic [63:0]                  eg_res_etag,
  output logic [LAG_W-1:0]             eg_res_lag,

  input  logic                         bc_valid,
  input  logic [OP_W-1:0]              bc_op,
  input  logic [BC_ADDR_W-1:0]         bc_addr,
  input  logic [BC_DATA_W-1:0]         bc_data,

  output logic                         up_valid,
  input  logic                         up_ready,
  output logic [UP_TYPE_W-1:0]         up_type,
  output logic [UP_DATA_W-1:0]         up_data,

  output logic                         crd_ig,
  output logic                         crd_eg,
  input  logic                         crd_lrn,

  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  // reset pin register
  logic rst_n;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
  end

  // broadcast pin registers
  logic                 bc_valid_q;
  logic [OP_W-1:0]      bc_op_q;
  logic [BC_ADDR_W-1:0] bc_addr_q;
  logic [BC_DATA_W-1:0] bc_data_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      bc_valid_q <= 1'b0;
    end else begin
      bc_valid_q <= bc_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    bc_op_q <= bc_op;
    bc_addr_q <= bc_addr;
    bc_data_q <= bc_data;
  end

  // ingress banks
  logic               bank0_enable;
  logic               bank0_write;
  logic [INDEX_W-1:0] bank0_address;
  logic [WORD_W-1:0]  bank0_read_data;
  logic               bank1_enable;
  logic               bank1_write;
  logic [INDEX_W-1:0] bank1_address;
  logic [WORD_W-1:0]  bank1_read_data;
  logic [WORD_W-1:0]  bank_write_data;

  epm_sram_256x128 u_ig_bank0 (
    .clk        (core_clk),
    .enable     (bank0_enable),
    .write      (bank0_write),
    .address    (bank0_address),
    .write_data (bank_write_data),
    .read_data  (bank0_read_data)
  );

  epm_sram_256x128 u_ig_bank1 (
    .clk        (core_clk),
    .enable     (bank1_enable),
    .write      (bank1_write),
    .address    (bank1_address),
    .write_data (bank_write_data),
    .read_data  (bank1_read_data)
  );

  // age table
  logic        age_read_enable;
  logic [5:0]  age_read_address;
  logic [63:0] age_read_data;
  logic        age_write_enable;
  logic [5:0]  age_write_address;
  logic [63:0] age_write_data;
  logic [63:0] age_write_mask;

  epm_sram_64x64 u_age_ram (
    .clk           (core_clk),
    .read_enable   (age_read_enable),
    .read_address  (age_read_address),
    .read_data     (age_read_data),
    .write_enable  (age_write_enable),
    .write_address (age_write_address),
    .write_data    (age_write_data),
    .write_mask    (age_write_mask)
  );

  // egress unit
  logic                  eg_op_valid;
  logic                  eg_credit;
  logic                  eg_read_valid;
  logic [EG_ENTRY_W-1:0] eg_read_data;

  assign eg_op_valid = bc_valid_q & is_egress_op(bc_op_q);

  epm_egress u_egress (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .eg_valid     (eg_valid),
    .eg_vp        (eg_vp),
    .eg_src_ecid  (eg_src_ecid),
    .eg_pcp       (eg_pcp),
    .eg_dei       (eg_dei),
    .eg_res_valid (eg_res_valid),
    .eg_res_hit   (eg_res_hit),
    .eg_res_etag  (eg_res_etag),
    .eg_res_lag   (eg_res_lag),
    .op_valid     (eg_op_valid),
    .op_code      (bc_op_q),
    .op_addr      (bc_addr_q),
    .op_data      (bc_data_q[EG_ENTRY_W-1:0]),
    .credit       (eg_credit),
    .read_valid   (eg_read_valid),
    .read_data    (eg_read_data)
  );

  assign crd_eg = eg_credit;

  // table clear and first credits
  logic               clear_active;
  logic [INDEX_W-1:0] clear_index;
  logic               credit_grant;

  epm_slice_clear u_clear (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .clear_active (clear_active),
    .clear_index  (clear_index),
    .credit_grant (credit_grant)
  );

  // ingress pending buffer
  logic                           ig_op_valid;
  logic                           head_valid;
  logic [OP_W-1:0]                head_op;
  logic [BC_ADDR_W-1:0]           head_addr;
  logic [BC_DATA_W-1:0]           head_data;
  logic                           retire;
  logic [PENDING_DEPTH-1:0]       install_valid;
  logic [PENDING_DEPTH*KEY_W-1:0] install_keys;

  assign ig_op_valid = bc_valid_q & ~is_egress_op(bc_op_q);

  epm_ig_pending u_pending (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .push          (ig_op_valid),
    .push_op       (bc_op_q),
    .push_addr     (bc_addr_q),
    .push_data     (bc_data_q),
    .pop           (retire),
    .head_valid    (head_valid),
    .head_op       (head_op),
    .head_addr     (head_addr),
    .head_data     (head_data),
    .install_valid (install_valid),
    .install_keys  (install_keys)
  );

  // ingress pipeline
  logic               table_write;
  logic [PORT_W-1:0]  table_write_port;
  logic [LAG_W:0]     table_write_value;
  logic               engine_slot_request;
  logic               engine_slot_write;
  logic               engine_slot_direct;
  logic [KEY_W-1:0]   engine_key;
  logic               engine_bank;
  logic [INDEX_W-1:0] engine_index;
  logic [WORD_W-1:0]  engine_word;
  logic               engine_slot_grant;
  logic               report_slot_request;
  logic               report_bank;
  logic [INDEX_W-1:0] report_index;
  logic               report_slot_grant;
  logic               active_bank;
  logic [INDEX_W-1:0] active_index;
  logic [1:0]         active_slot;
  logic [KEY_W-1:0]   active_key;
  logic [VP_W-1:0]    active_vp;
  logic               place_effective;
  logic               remove_effective;
  logic [WORD_W-1:0]  read_word0;
  logic [WORD_W-1:0]  read_word1;
  logic [INDEX_W-1:0] read_index0;
  logic [INDEX_W-1:0] read_index1;
  logic [5:0]         key_match;
  logic               engine_read_done;
  logic               report_read_done;
  logic               hit_valid;
  logic               hit_bank;
  logic [INDEX_W-1:0] hit_index;
  logic [1:0]         hit_slot;
  logic               learn_offer;
  logic [KEY_W-1:0]   learn_key;

  epm_ig_pipeline u_pipeline (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .scan_mode           (scan_mode),
    .ig_valid            (ig_valid),
    .ig_tag              (ig_tag),
    .ig_port             (ig_port),
    .ig_grp              (ig_grp),
    .ig_ecid             (ig_ecid),
    .ig_res_valid        (ig_res_valid),
    .ig_res_tag          (ig_res_tag),
    .ig_res_hit          (ig_res_hit),
    .ig_res_vp           (ig_res_vp),
    .table_write         (table_write),
    .table_write_port    (table_write_port),
    .table_write_value   (table_write_value),
    .clear_active        (clear_active),
    .clear_index         (clear_index),
    .bank0_enable        (bank0_enable),
    .bank0_write         (bank0_write),
    .bank0_address       (bank0_address),
    .bank1_enable        (bank1_enable),
    .bank1_write         (bank1_write),
    .bank1_address       (bank1_address),
    .bank_write_data     (bank_write_data),
    .bank0_read_data     (bank0_read_data),
    .bank1_read_data     (bank1_read_data),
    .engine_slot_request (engine_slot_request),
    .engine_slot_write   (engine_slot_write),
    .engine_slot_direct  (engine_slot_direct),
    .engine_key          (engine_key),
    .engine_bank         (engine_bank),
    .engine_index        (engine_index),
    .engine_word         (engine_word),
    .engine_slot_grant   (engine_slot_grant),
    .report_slot_request (report_slot_request),
    .report_bank         (report_bank),
    .report_index        (report_index),
    .report_slot_grant   (report_slot_grant),
    .active_bank         (active_bank),
    .active_index        (active_index),
    .active_slot         (active_slot),
    .active_key          (active_key),
    .active_vp           (active_vp),
    .place_effective     (place_effective),
    .remove_effective    (remove_effective),
    .read_word0          (read_word0),
    .read_word1          (read_word1),
    .read_index0         (read_index0),
    .read_index1         (read_index1),
    .key_match           (key_match),
    .engine_read_done    (engine_read_done),
    .report_read_done    (report_read_done),
    .hit_valid           (hit_valid),
    .hit_bank            (hit_bank),
    .hit_index           (hit_index),
    .hit_slot            (hit_slot),
    .learn_offer         (learn_offer),
    .learn_key           (learn_key)
  );

  // update engine
  logic                 engine_age_read;
  logic [5:0]           engine_age_read_address;
  logic                 engine_age_write_request;
  logic [5:0]           engine_age_write_address;
  logic [4:0]           engine_age_write_position;
  logic [AGE_W-1:0]     engine_age_write_value;
  logic                 engine_age_write_grant;
  logic                 sweep_interval_write;
  logic [15:0]          sweep_interval;
  logic [1:0]           counter_select;
  logic [31:0]          counter_value;
  logic                 answer_valid;
  logic                 answer_read;
  logic [UP_DATA_W-1:0] answer_data;
  logic                 answer_room;

  epm_ig_engine u_engine (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .head_valid         (head_valid),
    .head_op            (head_op),
    .head_addr          (head_addr),
    .head_data          (head_data),
    .retire             (retire),
    .slot_request       (engine_slot_request),
    .slot_write         (engine_slot_write),
    .slot_direct        (engine_slot_direct),
    .slot_key           (engine_key),
    .slot_bank          (engine_bank),
    .slot_index         (engine_index),
    .slot_word          (engine_word),
    .slot_grant         (engine_slot_grant),
    .read_done          (engine_read_done),
    .read_word0         (read_word0),
    .read_word1         (read_word1),
    .read_index0        (read_index0),
    .read_index1        (read_index1),
    .key_match          (key_match),
    .hit_valid          (hit_valid),
    .hit_bank           (hit_bank),
    .hit_index          (hit_index),
    .hit_slot           (hit_slot),
    .active_bank        (active_bank),
    .active_index       (active_index),
    .active_slot        (active_slot),
    .active_key         (active_key),
    .active_vp          (active_vp),
    .place_effective    (place_effective),
    .remove_effective   (remove_effective),
    .age_read           (engine_age_read),
    .age_read_address   (engine_age_read_address),
    .age_read_data      (age_read_data),
    .age_write_request  (engine_age_write_request),
    .age_write_address  (engine_age_write_address),
    .age_write_position (engine_age_write_position),
    .age_write_value    (engine_age_write_value),
    .age_write_grant    (engine_age_write_grant),
    .table_write        (table_write),
    .table_write_port   (table_write_port),
    .table_write_value  (table_write_value),
    .sweep_write        (sweep_interval_write),
    .sweep_interval     (sweep_interval),
    .counter_select     (counter_select),
    .counter_value      (counter_value),
    .answer_valid       (answer_valid),
    .answer_read        (answer_read),
    .answer_data        (answer_data),
    .answer_room        (answer_room)
  );

  // age table ports
  logic        sweep_read_request;
  logic [5:0]  sweep_read_address;
  logic        sweep_read_grant;
  logic        sweep_write_request;
  logic [5:0]  sweep_write_address;
  logic [63:0] sweep_write_data;
  logic [63:0] sweep_write_mask;
  logic        sweep_write_grant;
  logic        other_age_write;

  epm_age_control u_age_control (
    .clear_active          (clear_active),
    .clear_index           (clear_index),
    .hit_valid             (hit_valid),
    .hit_bank              (hit_bank),
    .hit_index             (hit_index),
    .hit_slot              (hit_slot),
    .engine_read           (engine_age_read),
    .engine_read_address   (engine_age_read_address),
    .engine_write_request  (engine_age_write_request),
    .engine_write_address  (engine_age_write_address),
    .engine_write_position (engine_age_write_position),
    .engine_write_value    (engine_age_write_value),
    .engine_write_grant    (engine_age_write_grant),
    .sweep_read_request    (sweep_read_request),
    .sweep_read_address    (sweep_read_address),
    .sweep_read_grant      (sweep_read_grant),
    .sweep_write_request   (sweep_write_request),
    .sweep_write_address   (sweep_write_address),
    .sweep_write_data      (sweep_write_data),
    .sweep_write_mask      (sweep_write_mask),
    .sweep_write_grant     (sweep_write_grant),
    .other_write           (other_age_write),
    .read_enable           (age_read_enable),
    .read_address          (age_read_address),
    .write_enable          (age_write_enable),
    .write_address         (age_write_address),
    .write_data            (age_write_data),
    .write_mask            (age_write_mask)
  );

  // sweep and expiring reports
  logic             report_valid;
  logic [KEY_W-1:0] report_key;
  logic [VP_W-1:0]  report_vp;
  logic             report_taken;

  epm_sweep u_sweep (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .clear_active        (clear_active),
    .interval_write      (sweep_interval_write),
    .interval_value      (sweep_interval),
    .read_request        (sweep_read_request),
    .read_address        (sweep_read_address),
    .read_grant          (sweep_read_grant),
    .read_data           (age_read_data),
    .write_request       (sweep_write_request),
    .write_address       (sweep_write_address),
    .write_data          (sweep_write_data),
    .write_mask          (sweep_write_mask),
    .write_grant         (sweep_write_grant),
    .other_write         (other_age_write),
    .other_write_address (age_write_address),
    .other_write_mask    (age_write_mask),
    .report_slot_request (report_slot_request),
    .report_bank         (report_bank),
    .report_index        (report_index),
    .report_slot_grant   (report_slot_grant),
    .report_read_done    (report_read_done),
    .read_word0          (read_word0),
    .read_word1          (read_word1),
    .report_valid        (report_valid),
    .report_key          (report_key),
    .report_vp           (report_vp),
    .report_taken        (report_taken)
  );

  // learn queue
  logic             arrival_install;
  logic             learn_head_valid;
  logic [KEY_W-1:0] learn_head_key;
  logic             learn_pop;
  logic             learn_drop;
  logic             sent_learn_valid;
  logic [KEY_W-1:0] sent_learn_key;

  assign arrival_install = bc_valid_q & (bc_op_q == OP_INSTALL);

  epm_learn_queue u_learn_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .offer         (learn_offer),
    .offer_key     (learn_key),
    .install_valid (install_valid),
    .install_keys  (install_keys),
    .arrival_valid (arrival_install),
    .arrival_key   (bc_data_q[KEY_W-1:0]),
    .sent_valid    (sent_learn_valid),
    .sent_key      (sent_learn_key),
    .pop           (learn_pop),
    .head_valid    (learn_head_valid),
    .head_key      (learn_head_key),
    .drop          (learn_drop)
  );

  // upstream channel
  logic egress_read_arrival;

  assign egress_read_arrival = eg_op_valid & (bc_op_q == OP_READ_EGRESS);

  epm_upstream u_upstream (
    .clk                 (core_clk),
    .rst_n               (rst_n),
    .up_valid            (up_valid),
    .up_ready            (up_ready),
    .up_type             (up_type),
    .up_data             (up_data),
    .crd_lrn             (crd_lrn),
    .answer_valid        (answer_valid),
    .answer_read         (answer_read),
    .answer_data         (answer_data),
    .answer_room         (answer_room),
    .egress_read_arrival (egress_read_arrival),
    .egress_read_valid   (eg_read_valid),
    .egress_read_data    (eg_read_data),
    .learn_valid         (learn_head_valid),
    .learn_key           (learn_head_key),
    .learn_pop           (learn_pop),
    .report_valid        (report_valid),
    .report_key          (report_key),
    .report_vp           (report_vp),
    .report_taken        (report_taken),
    .sent_learn_valid    (sent_learn_valid),
    .sent_learn_key      (sent_learn_key)
  );

  // counters
  epm_slice_counters u_counters (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .learn_drop  (learn_drop),
    .learn_sent  (learn_pop),
    .report_sent (report_taken),
    .lookup_hit  (hit_valid),
    .select      (counter_select),
    .value       (counter_value)
  );

  // ingress credits
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      crd_ig <= 1'b0;
    end else begin
      crd_ig <= credit_grant | retire;
    end
  end

  // scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
