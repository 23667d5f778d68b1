// Ingress lookup pipeline, I1 to I7, with the macro access of both banks.
// A slot in which no lookup reaches I3 is lent to the update engine or to the sweep's report reads,
// and an engine key travels through I3 to I5 like a lookup, so the engine shares the key compare.
// I5 compares the key against the six entries of both buckets, each masked when the update in
// progress has removed it, and against the key that the update in progress has placed.
module epm_ig_pipeline
  import epm_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_mode,

  input  logic                      ig_valid,
  input  logic [TAG_W-1:0]          ig_tag,
  input  logic [PORT_W-1:0]         ig_port,
  input  logic [GRP_W-1:0]          ig_grp,
  input  logic [ECID_W-1:0]         ig_ecid,
  output logic                      ig_res_valid,
  output logic [TAG_W-1:0]          ig_res_tag,
  output logic                      ig_res_hit,
  output logic [VP_W-1:0]           ig_res_vp,

  input  logic                      table_write,
  input  logic [PORT_W-1:0]         table_write_port,
  input  logic [LAG_W:0]            table_write_value,

  input  logic                      clear_active,
  input  logic [INDEX_W-1:0]        clear_index,

  output logic                      bank0_enable,
  output logic                      bank0_write,
  output logic [INDEX_W-1:0]        bank0_address,
  output logic                      bank1_enable,
  output logic                      bank1_write,
  output logic [INDEX_W-1:0]        bank1_address,
  output logic [WORD_W-1:0]         bank_write_data,
  input  logic [WORD_W-1:0]         bank0_read_data,
  input  logic [WORD_W-1:0]         bank1_read_data,

  input  logic                      engine_slot_request,
  input  logic                      engine_slot_write,
  input  logic                      engine_slot_direct,
  input  logic [KEY_W-1:0]          engine_key,
  input  logic                      engine_bank,
  input  logic [INDEX_W-1:0]        engine_index,
  input  logic [WORD_W-1:0]         engine_word,
  output logic                      engine_slot_grant,
  input  logic                      report_slot_request,
  input  logic                      report_bank,
  input  logic [INDEX_W-1:0]        report_index,
  output logic                      report_slot_grant,

  input  logic                      active_bank,
  input  logic [INDEX_W-1:0]        active_index,
  input  logic [1:0]                active_slot,
  input  logic [KEY_W-1:0]          active_key,
  input  logic [VP_W-1:0]           active_vp,
  input  logic                      place_effective,
  input  logic                      remove_effective,

  output logic [WORD_W-1:0]         read_word0,
  output logic [WORD_W-1:0]         read_word1,
  output logic [INDEX_W-1:0]        read_index0,
  output logic [INDEX_W-1:0]        read_index1,
  output logic [5:0]                key_match,
  output logic                      engine_read_done,
  output logic                      report_read_done,

  output logic                      hit_valid,
  output logic                      hit_bank,
  output logic [INDEX_W-1:0]        hit_index,
  output logic [1:0]                hit_slot,
  output logic                      learn_offer,
  output logic [KEY_W-1:0]          learn_key
);

  // I1 pin registers
  logic              i1_valid;
  logic              i1_clearing;
  logic [TAG_W-1:0]  i1_tag;
  logic [PORT_W-1:0] i1_port;
  logic [GRP_W-1:0]  i1_grp;
  logic [ECID_W-1:0] i1_ecid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid <= 1'b0;
    end else begin
      i1_valid <= ig_valid;
    end
  end

  always_ff @(posedge clk) begin
    i1_clearing <= clear_active;
    i1_tag <= ig_tag;
    i1_port <= ig_port;
    i1_grp <= ig_grp;
    i1_ecid <= ig_ecid;
  end

  // I2 port table and key
  logic [LAG_W:0] port_entry;

  epm_port_table u_port_table (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .write       (table_write),
    .write_port  (table_write_port),
    .write_value (table_write_value),
    .read_port   (i1_port),
    .read_value  (port_entry)
  );

  // idle slot sharing, taking turns when both ask
  logic slot_free;
  logic report_last;

  assign slot_free = ~i1_valid & ~clear_active;
  assign engine_slot_grant = slot_free & engine_slot_request & (~report_slot_request | report_last);
  assign report_slot_grant = slot_free & report_slot_request & ~engine_slot_grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_last <= 1'b0;
    end else if (engine_slot_grant) begin
      report_last <= 1'b0;
    end else if (report_slot_grant) begin
      report_last <= 1'b1;
    end
  end

  logic               i2_valid;
  logic               i2_clearing;
  logic               i2_enabled;
  logic [TAG_W-1:0]   i2_tag;
  logic [KEY_W-1:0]   i2_key;
  logic               i2_keyed;
  logic               i2_direct;
  logic               i2_write;
  logic               i2_engine;
  logic               i2_report;
  logic               i2_bank;
  logic [INDEX_W-1:0] i2_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid <= 1'b0;
      i2_keyed <= 1'b0;
      i2_direct <= 1'b0;
      i2_write <= 1'b0;
      i2_engine <= 1'b0;
      i2_report <= 1'b0;
    end else begin
      i2_valid <= i1_valid;
      i2_keyed <= engine_slot_grant & ~engine_slot_write & ~engine_slot_direct;
      i2_direct <= (engine_slot_grant & ~engine_slot_write & engine_slot_direct) | report_slot_grant;
      i2_write <= engine_slot_grant & engine_slot_write;
      i2_engine <= engine_slot_grant & ~engine_slot_write;
      i2_report <= report_slot_grant;
    end
  end

  always_ff @(posedge clk) begin
    i2_clearing <= i1_clearing;
    i2_enabled <= port_entry[LAG_W];
    i2_tag <= i1_tag;
    if (i1_valid) begin
      i2_key <= {port_entry[LAG_W-1:0], i1_grp, i1_ecid};
    end else begin
      i2_key <= engine_key;
    end
    if (report_slot_grant) begin
      i2_bank <= report_bank;
      i2_index <= report_index;
    end else begin
      i2_bank <= engine_bank;
      i2_index <= engine_index;
    end
  end

  // I3 hashes and macro access
  logic [INDEX_W-1:0] hash_index0;
  logic [INDEX_W-1:0] hash_index1;
  logic               keyed_read;
  logic               use_index;

  assign hash_index0 = hash0(i2_key);
  assign hash_index1 = hash1(i2_key);
  assign keyed_read = i2_valid | i2_keyed;
  assign use_index = i2_direct | i2_write;

  assign bank0_enable = clear_active | keyed_read | (use_index & ~i2_bank);
  assign bank1_enable = clear_active | keyed_read | (use_index & i2_bank);
  assign bank0_write = clear_active | (i2_write & ~i2_bank);
  assign bank1_write = clear_active | (i2_write & i2_bank);

  always_comb begin
    if (clear_active) begin
      bank0_address = clear_index;
      bank1_address = clear_index;
    end else if (use_index) begin
      bank0_address = i2_index;
      bank1_address = i2_index;
    end else begin
      bank0_address = hash_index0;
      bank1_address = hash_index1;
    end
  end

  assign bank_write_data = clear_active ? '0 : engine_word;

  logic               i3_valid;
  logic               i3_clearing;
  logic               i3_enabled;
  logic [TAG_W-1:0]   i3_tag;
  logic [KEY_W-1:0]   i3_key;
  logic [INDEX_W-1:0] i3_index0;
  logic [INDEX_W-1:0] i3_index1;
  logic               i3_engine;
  logic               i3_report;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i3_valid <= 1'b0;
      i3_engine <= 1'b0;
      i3_report <= 1'b0;
    end else begin
      i3_valid <= i2_valid;
      i3_engine <= i2_engine;
      i3_report <= i2_report;
    end
  end

  always_ff @(posedge clk) begin
    i3_clearing <= i2_clearing;
    i3_enabled <= i2_enabled;
    i3_tag <= i2_tag;
    i3_key <= i2_key;
    i3_index0 <= hash_index0;
    i3_index1 <= hash_index1;
  end

  // I4 read data and bucket compare against the update in progress
  logic               i4_valid;
  logic               i4_clearing;
  logic               i4_enabled;
  logic [TAG_W-1:0]   i4_tag;
  logic [KEY_W-1:0]   i4_key;
  logic [INDEX_W-1:0] i4_index0;
  logic [INDEX_W-1:0] i4_index1;
  logic               i4_engine;
  logic               i4_report;
  logic [1:0]         i4_same_bucket;
  logic [WORD_W-1:0]  i4_word0;
  logic [WORD_W-1:0]  i4_word1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i4_valid <= 1'b0;
      i4_engine <= 1'b0;
      i4_report <= 1'b0;
    end else begin
      i4_valid <= i3_valid;
      i4_engine <= i3_engine;
      i4_report <= i3_report;
    end
  end

  always_ff @(posedge clk) begin
    i4_clearing <= i3_clearing;
    i4_enabled <= i3_enabled;
    i4_tag <= i3_tag;
    i4_key <= i3_key;
    i4_index0 <= i3_index0;
    i4_index1 <= i3_index1;
    i4_same_bucket[0] <= ~active_bank & (i3_index0 == active_index);
    i4_same_bucket[1] <= active_bank & (i3_index1 == active_index);
    i4_word0 <= bank0_read_data;
    i4_word1 <= bank1_read_data;
  end

  assign read_word0 = i4_word0;
  assign read_word1 = i4_word1;
  assign read_index0 = i4_index0;
  assign read_index1 = i4_index1;
  assign engine_read_done = i4_engine;
  assign report_read_done = i4_report;

  // I5 key compare and select
  logic [5:0]         ram_hit;
  logic               pending_hit;
  logic               any_hit;
  logic [VP_W-1:0]    select_vp;
  logic               select_bank;
  logic [1:0]         select_slot;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      logic [ENTRY_W-1:0] entry0;
      logic [ENTRY_W-1:0] entry1;
      entry0 = i4_word0[ENTRY_W*slot +: ENTRY_W];
      entry1 = i4_word1[ENTRY_W*slot +: ENTRY_W];
      key_match[slot] = entry0[ENTRY_W-1] & (entry0[ENTRY_W-2:VP_W] == i4_key);
      key_match[3+slot] = entry1[ENTRY_W-1] & (entry1[ENTRY_W-2:VP_W] == i4_key);
    end
  end

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      logic removed;
      removed = remove_effective & (active_slot == 2'(slot));
      ram_hit[slot] = key_match[slot] & ~(removed & i4_same_bucket[0]);
      ram_hit[3+slot] = key_match[3+slot] & ~(removed & i4_same_bucket[1]);
    end
  end

  assign pending_hit = place_effective & (active_key == i4_key);
  assign any_hit = (|ram_hit) | pending_hit;

  always_comb begin
    select_vp = {VP_W{pending_hit}} & active_vp;
    for (int slot = 0; slot < 3; slot++) begin
      select_vp = select_vp | ({VP_W{ram_hit[slot]}} & i4_word0[ENTRY_W*slot +: VP_W]);
      select_vp = select_vp | ({VP_W{ram_hit[3+slot]}} & i4_word1[ENTRY_W*slot +: VP_W]);
    end
  end

  assign select_bank = (|ram_hit[5:3]) | (pending_hit & active_bank);
  assign select_slot[0] = ram_hit[1] | ram_hit[4] | (pending_hit & active_slot[0]);
  assign select_slot[1] = ram_hit[2] | ram_hit[5] | (pending_hit & active_slot[1]);

  logic               i5_valid;
  logic               i5_hit;
  logic               i5_learn;
  logic [TAG_W-1:0]   i5_tag;
  logic [KEY_W-1:0]   i5_key;
  logic [VP_W-1:0]    i5_vp;
  logic               i5_bank;
  logic [INDEX_W-1:0] i5_index;
  logic [1:0]         i5_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i5_valid <= 1'b0;
      i5_hit <= 1'b0;
      i5_learn <= 1'b0;
    end else begin
      i5_valid <= i4_valid;
      i5_hit <= i4_valid & i4_enabled & ~i4_clearing & any_hit;
      i5_learn <= i4_valid & i4_enabled & ~i4_clearing & ~any_hit;
    end
  end

  always_ff @(posedge clk) begin
    i5_tag <= i4_tag;
    i5_key <= i4_key;
    i5_vp <= select_vp;
    i5_bank <= select_bank;
    i5_index <= select_bank ? i4_index1 : i4_index0;
    i5_slot <= select_slot;
  end

  // I6 age write and learn offer
  assign hit_valid = i5_hit;
  assign hit_bank = i5_bank;
  assign hit_index = i5_index;
  assign hit_slot = i5_slot;
  assign learn_offer = i5_learn;
  assign learn_key = i5_key;

  logic              i6_valid;
  logic              i6_hit;
  logic [TAG_W-1:0]  i6_tag;
  logic [VP_W-1:0]   i6_vp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i6_valid <= 1'b0;
      i6_hit <= 1'b0;
    end else begin
      i6_valid <= i5_valid;
      i6_hit <= i5_hit;
    end
  end

  always_ff @(posedge clk) begin
    i6_tag <= i5_tag;
    i6_vp <= i5_hit ? i5_vp : '0;
  end

  // I7 output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ig_res_valid <= 1'b0;
      ig_res_hit <= 1'b0;
    end else begin
      ig_res_valid <= i6_valid;
      ig_res_hit <= i6_hit;
    end
  end

  always_ff @(posedge clk) begin
    ig_res_tag <= i6_tag;
    ig_res_vp <= i6_vp;
  end

endmodule
