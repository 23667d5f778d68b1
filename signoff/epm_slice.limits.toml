# Extended-port mapper slice: limits from the specification
kind = "block"
kit = "asap7"

# planned size is about 26,000 cells; this is the ceiling
cells = 52000

[limits]
# 2% per rail in all, shared between the levels: slice 0.5%, top 1.5%
ir_drop_pct = 0.5

[routing]
# M1-M6; every third M6 track belongs to the top
top_layer = "M6"
top_supply_layer = "M6"

[power]
# IR figures for the memories (estimates)
macro_mw = { fakeram_256x128 = 5.0, fakeregfile_64x64 = 2.0 }

# scan shift at 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# functional and at-speed capture at 1.0 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func", "capture"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]
