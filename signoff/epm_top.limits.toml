# Extended-port mapper top: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 16,000 cells outside the slices; this is the ceiling
cells = 32000

[limits]
# 2% per rail in all, shared between the levels: slice 0.5%, top 1.5%
ir_drop_pct = 1.5

[routing]
# signals up to M7, M8 and M9 for power
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# bound on core_clk/fabric_clk crossings and asynchronous inputs
max_delay_ns = 1.0

# scan shift at 100 MHz on both clocks
[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.10]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# functional and at-speed capture
[[timing.clock]]
name = "fabric_clk"
modes = ["func", "capture"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.10]

[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

# every port in shift mode, against the 10 ns shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "ig_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "eg_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "ahb_*"
modes = ["func", "capture"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# sustained workload: results per pipe per 1,000 cycles, worst pipe (15 of 16 cycles)
[[goal]]
figure = "bench_ig_lookups_per_kcycle"
min = 937.5

[[goal]]
figure = "bench_eg_bindings_per_kcycle"
min = 937.5

# longest request-to-result latency seen in the workload run, in core_clk cycles
[[goal]]
figure = "bench_ig_latency_cycles"
max = 8

[[goal]]
figure = "bench_eg_latency_cycles"
max = 7
