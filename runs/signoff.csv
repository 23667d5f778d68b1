name,figure,value
epm_slice,bench_eg_bindings_per_kcycle,937.5
epm_slice,bench_eg_latency_cycles,6
epm_slice,bench_ig_latency_cycles,7
epm_slice,bench_ig_lookups_per_kcycle,937.5
epm_slice,cell_area_um2,4044.55
epm_slice,core_area_um2,24868.8
epm_slice,die_area_um2,25231.6
epm_slice,excepted_endpoints,0
epm_slice,exceptions,4
epm_slice,hold_slack_ns,0.00452
epm_slice,period_ns,1
epm_slice,power_mw,63.8025
epm_slice,setup_slack_ns,0.011005
epm_slice,synth_cells,21927
epm_slice,timed_endpoints,29391
epm_slice,wire_length_um,256496
epm_top,bench_eg_bindings_per_kcycle,937.5
epm_top,bench_eg_latency_cycles,6
epm_top,bench_ig_latency_cycles,7
epm_top,bench_ig_lookups_per_kcycle,937.5
epm_top,cell_area_um2,7240.11
epm_top,core_area_um2,252144
epm_top,die_area_um2,253797
epm_top,excepted_endpoints,548
epm_top,exceptions,13
epm_top,hold_slack_ns,0.011151
epm_top,max_delays_ns,1
epm_top,period_ns,1
epm_top,power_mw,521.168
epm_top,setup_slack_ns,0.010773
epm_top,synth_cells,34432
epm_top,timed_endpoints,51560
epm_top,wire_length_um,638182
