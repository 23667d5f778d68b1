# epm_top clocks for its timing views, in ps, functional mode
# No driving cells: write_timing_model would count their delay into every arc.
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
set_case_analysis 0 [get_ports {scan_mode scan_en}]
