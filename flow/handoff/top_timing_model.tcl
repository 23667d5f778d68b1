source flow/lib/platform.tcl
source flow/lib/timing.tcl

# One corner a session, so that no corner's view takes another's clock-to-output.
set corner $::env(CORNER)
read_libraries [list $corner]
read_liberty -corner $corner build/epm_slice_views/epm_slice_$corner.lib
read_db build/epm_top/9_final.odb
read_spef build/epm_top/9_final.spef
read_sdc flow/handoff/top_views.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name epm_top_$corner -cell_name epm_top build/handoff/epm_top/epm_top_$corner.lib
puts "timing model at $corner: [llength [get_ports *]] ports"
