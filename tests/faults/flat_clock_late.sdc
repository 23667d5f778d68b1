# slice 3's tree 40% slower on both edges, for the clock-arrival check's failing case
set_timing_derate -clock -cell_delay -early 1.4 [get_cells u_slice_3/*]
set_timing_derate -clock -cell_delay -late 1.4 [get_cells u_slice_3/*]
