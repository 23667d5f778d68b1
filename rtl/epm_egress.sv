// The egress unit maps a binding's VP to its E-TAG and cascade LAG in six cycles.
// The table spans four macros along the north edge, and each macro's read data is
// lane-selected to 32 bits in its pin channel before the four-to-one select at E4.
// Egress writes and reads wait in the pending buffer and use the macros only in cycles
// without a binding at E2. Bindings see a pending write through the E4 bypass.
module epm_egress
  import epm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_mode,
  input  logic                  eg_valid,
  input  logic [VP_W-1:0]       eg_vp,
  input  logic [ECID_W-1:0]     eg_src_ecid,
  input  logic [2:0]            eg_pcp,
  input  logic                  eg_dei,
  output logic                  eg_res_valid,
  output logic                  eg_res_hit,
  output logic [63:0]           eg_res_etag,
  output logic [LAG_W-1:0]      eg_res_lag,
  input  logic                  op_valid,
  input  logic [OP_W-1:0]       op_code,
  input  logic [BC_ADDR_W-1:0]  op_addr,
  input  logic [EG_ENTRY_W-1:0] op_data,
  output logic                  credit,
  output logic                  read_valid,
  output logic [EG_ENTRY_W-1:0] read_data
);

  localparam logic [15:0] ETAG_TPID = 16'h893F;

  typedef struct packed {
    logic              valid;
    logic [LAG_W-1:0]  lag;
    logic [GRP_W-1:0]  grp;
    logic [ECID_W-1:0] ecid;
    logic [1:0]        reserved;
  } entry_t;

  // E1 input registers
  logic              e1_valid;
  logic [VP_W-1:0]   e1_vp;
  logic [ECID_W-1:0] e1_src_ecid;
  logic [2:0]        e1_pcp;
  logic              e1_dei;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= eg_valid;
    end
  end

  always_ff @(posedge clk) begin
    e1_vp <= eg_vp;
    e1_src_ecid <= eg_src_ecid;
    e1_pcp <= eg_pcp;
    e1_dei <= eg_dei;
  end

  // pending buffer and engine
  logic                  bypass_hit;
  logic [EG_ENTRY_W-1:0] bypass_entry;
  logic                  head_valid;
  logic                  head_write;
  logic                  head_read;
  logic [VP_W-1:0]       head_vp;
  logic [EG_ENTRY_W-1:0] head_entry;
  logic                  clearing;
  logic [INDEX_W-1:0]    clear_word;
  logic                  read_issue;
  logic                  merge;
  logic                  write_issue;
  logic                  pop;

  epm_eg_pending u_pending (
    .clk          (clk),
    .rst_n        (rst_n),
    .push         (op_valid),
    .push_code    (op_code),
    .push_vp      (op_addr),
    .push_entry   (op_data),
    .pop          (pop),
    .compare_vp   (e1_vp),
    .bypass_hit   (bypass_hit),
    .bypass_entry (bypass_entry),
    .head_valid   (head_valid),
    .head_write   (head_write),
    .head_read    (head_read),
    .head_vp      (head_vp),
    .head_entry   (head_entry)
  );

  epm_eg_engine u_engine (
    .clk         (clk),
    .rst_n       (rst_n),
    .binding     (e1_valid),
    .head_valid  (head_valid),
    .head_write  (head_write),
    .head_read   (head_read),
    .clearing    (clearing),
    .clear_word  (clear_word),
    .read_issue  (read_issue),
    .merge       (merge),
    .write_issue (write_issue),
    .pop         (pop),
    .credit      (credit)
  );

  // E2 macro access
  logic [3:0]              binding_read;
  logic [3:0]              engine_access;
  logic [3:0]              ram_enable;
  logic                    ram_write;
  logic [INDEX_W-1:0]      ram_address;
  logic [1:0][WORD_W-1:0]  update_word;
  logic [3:0][WORD_W-1:0]  ram_write_data;
  logic [3:0][WORD_W-1:0]  ram_read_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      binding_read[m] = e1_valid && !clearing && e1_vp[11:10] == 2'(m);
      engine_access[m] = (read_issue || write_issue) && head_vp[11:10] == 2'(m);
      ram_enable[m] = clearing || binding_read[m] || engine_access[m];
      ram_write_data[m] = clearing ? '0 : update_word[m/2];
    end
  end

  assign ram_write = clearing || write_issue;

  always_comb begin
    if (clearing) begin
      ram_address = clear_word;
    end else if (e1_valid) begin
      ram_address = e1_vp[9:2];
    end else begin
      ram_address = head_vp[9:2];
    end
  end

  epm_sram_256x128 u_eg_ram0 (
    .clk        (clk),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[0]),
    .read_data  (ram_read_data[0])
  );

  epm_sram_256x128 u_eg_ram1 (
    .clk        (clk),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[1]),
    .read_data  (ram_read_data[1])
  );

  epm_sram_256x128 u_eg_ram2 (
    .clk        (clk),
    .enable     (ram_enable[2]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[2]),
    .read_data  (ram_read_data[2])
  );

  epm_sram_256x128 u_eg_ram3 (
    .clk        (clk),
    .enable     (ram_enable[3]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data[3]),
    .read_data  (ram_read_data[3])
  );

  // E2 registers
  // The bypass is taken only by a binding, so that a table read never sees a newer write.
  logic                  e2_valid;
  logic                  e2_read;
  logic                  e2_miss;
  logic [3:0]            e2_sample;
  logic [1:0]            e2_lane;
  logic [1:0]            e2_macro;
  logic                  e2_bypass;
  logic [EG_ENTRY_W-1:0] e2_bypass_entry;
  logic [ECID_W-1:0]     e2_src_ecid;
  logic [2:0]            e2_pcp;
  logic                  e2_dei;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
      e2_read <= 1'b0;
      e2_sample <= '0;
    end else begin
      e2_valid <= e1_valid;
      e2_read <= read_issue && head_read;
      e2_sample <= binding_read | (engine_access & {4{read_issue && head_read}});
    end
  end

  always_ff @(posedge clk) begin
    e2_miss <= clearing;
    e2_lane <= e1_valid ? e1_vp[1:0] : head_vp[1:0];
    e2_macro <= e1_valid ? e1_vp[11:10] : head_vp[11:10];
    e2_bypass <= e1_valid && bypass_hit;
    e2_bypass_entry <= bypass_entry;
    e2_src_ecid <= e1_src_ecid;
    e2_pcp <= e1_pcp;
    e2_dei <= e1_dei;
  end

  // E3 pin channels
  logic [3:0][EG_ENTRY_W-1:0] lane_entry;

  for (genvar p = 0; p < 2; p++) begin : g_channel
    epm_eg_channel u_channel (
      .clk         (clk),
      .scan_mode   (scan_mode),
      .read_data   (ram_read_data[2*p +: 2]),
      .sample      (e2_sample[2*p +: 2]),
      .lane        (e2_lane),
      .merge       (merge && head_vp[11] == 1'(p)),
      .merge_macro (head_vp[10]),
      .merge_lane  (head_vp[1:0]),
      .merge_entry (head_entry),
      .lane_entry  (lane_entry[2*p +: 2]),
      .update_word (update_word[p])
    );
  end

  // E3 registers
  logic                  e3_valid;
  logic                  e3_read;
  logic                  e3_miss;
  logic [1:0]            e3_macro;
  logic                  e3_bypass;
  logic [EG_ENTRY_W-1:0] e3_bypass_entry;
  logic [ECID_W-1:0]     e3_src_ecid;
  logic [2:0]            e3_pcp;
  logic                  e3_dei;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid <= 1'b0;
      e3_read <= 1'b0;
    end else begin
      e3_valid <= e2_valid;
      e3_read <= e2_read;
    end
  end

  always_ff @(posedge clk) begin
    e3_miss <= e2_miss;
    e3_macro <= e2_macro;
    e3_bypass <= e2_bypass;
    e3_bypass_entry <= e2_bypass_entry;
    e3_src_ecid <= e2_src_ecid;
    e3_pcp <= e2_pcp;
    e3_dei <= e2_dei;
  end

  // E4 macro select and bypass
  logic              e4_valid;
  logic              e4_read;
  logic              e4_miss;
  entry_t            e4_entry;
  logic [ECID_W-1:0] e4_src_ecid;
  logic [2:0]        e4_pcp;
  logic              e4_dei;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_valid <= 1'b0;
      e4_read <= 1'b0;
    end else begin
      e4_valid <= e3_valid;
      e4_read <= e3_read;
    end
  end

  always_ff @(posedge clk) begin
    e4_miss <= e3_miss;
    e4_entry <= e3_bypass ? e3_bypass_entry : lane_entry[e3_macro];
    e4_src_ecid <= e3_src_ecid;
    e4_pcp <= e3_pcp;
    e4_dei <= e3_dei;
  end

  // table read result
  // read_data is the E4 entry register and holds the result only while read_valid is high.
  assign read_valid = e4_read;
  assign read_data = e4_entry;

  // E5 E-TAG
  logic             hit;
  logic [63:0]      etag;
  logic             e5_valid;
  logic             e5_hit;
  logic [63:0]      e5_etag;
  logic [LAG_W-1:0] e5_lag;

  assign hit = e4_valid && !e4_miss && e4_entry.valid;

  assign etag = {
    ETAG_TPID,
    e4_pcp,
    e4_dei,
    e4_src_ecid[11:0],
    2'b00,
    e4_entry.grp,
    e4_entry.ecid[11:0],
    e4_src_ecid[19:12],
    e4_entry.ecid[19:12]
  };

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e5_valid <= 1'b0;
      e5_hit <= 1'b0;
    end else begin
      e5_valid <= e4_valid;
      e5_hit <= hit;
    end
  end

  always_ff @(posedge clk) begin
    e5_etag <= hit ? etag : '0;
    e5_lag <= hit ? e4_entry.lag : '0;
  end

  // E6 output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_res_valid <= 1'b0;
      eg_res_hit <= 1'b0;
    end else begin
      eg_res_valid <= e5_valid;
      eg_res_hit <= e5_hit;
    end
  end

  always_ff @(posedge clk) begin
    eg_res_etag <= e5_etag;
    eg_res_lag <= e5_lag;
  end

endmodule
