# epm_slice clock for its timing views, in ps
# No driving cell on core_clk: write_timing_model would count its delay into every arc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
