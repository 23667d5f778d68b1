{
  "top": "epm_top",
  "files": [
    "rtl/epm_pkg.sv",
    "rtl/epm_top_pkg.sv",
    "rtl/epm_clock_gate.sv",
    "rtl/epm_sync.sv",
    "rtl/epm_reset_sync.sv",
    "rtl/epm_sram_256x128.sv",
    "rtl/epm_sram_64x64.sv",
    "rtl/epm_port_table.sv",
    "rtl/epm_ig_pipeline.sv",
    "rtl/epm_ig_pending.sv",
    "rtl/epm_ig_engine.sv",
    "rtl/epm_eg_channel.sv",
    "rtl/epm_eg_pending.sv",
    "rtl/epm_eg_engine.sv",
    "rtl/epm_egress.sv",
    "rtl/epm_age_control.sv",
    "rtl/epm_sweep.sv",
    "rtl/epm_learn_queue.sv",
    "rtl/epm_upstream.sv",
    "rtl/epm_slice_clear.sv",
    "rtl/epm_slice_counters.sv",
    "rtl/epm_slice.sv",
    "rtl/epm_top_round_robin.sv",
    "rtl/epm_ahb_slave.sv",
    "rtl/epm_cross_core.sv",
    "rtl/epm_regs_counter.sv",
    "rtl/epm_regs.sv",
    "rtl/epm_regs_command.sv",
    "rtl/epm_regs_lag_mask.sv",
    "rtl/epm_free_list.sv",
    "rtl/epm_event_queue.sv",
    "rtl/epm_receiver.sv",
    "rtl/epm_learn_buffer.sv",
    "rtl/epm_inflight_entry.sv",
    "rtl/epm_inflight.sv",
    "rtl/epm_learn.sv",
    "rtl/epm_broadcast.sv",
    "rtl/epm_top_dispatch.sv",
    "rtl/epm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "epm_tb",
    "files": ["model/epm_ref_pkg.sv", "tb/epm_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=learn",
      "+test=aging",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=errors",
      "+test=egress",
      "+test=line_rate",
      "+test=credits",
      "+test=partial_lag",
      "+test=tables"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/epm_ref_pkg.sv",
  "macros": ["epm_slice", "fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/epm_top/top.mk", "sdc": ["constraints/epm_top.sdc"]},
  "goal": {"figure": "bench_ig_lookups_per_kcycle", "claimed": 937.5},
  "lineage": {"kind": "own", "documents": []}
}
