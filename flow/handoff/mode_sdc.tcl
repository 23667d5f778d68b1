source flow/lib/platform.tcl
source flow/lib/timing.tcl

# One constraint file a mode, as sign-off reads it, with the built trees propagated.
set level $::env(LEVEL)
set mode $::env(MODE)
read_libraries SS
if {$level eq "epm_top"} {
  read_liberty -corner SS build/epm_slice_views/epm_slice_SS.lib
}
read_db build/$level/9_final.odb

set ::env(SIGNOFF_MODE) $mode
read_constraints constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp build/handoff/$level/${level}_$mode.sdc
puts "constraints: $level in mode $mode, [llength [all_clocks]] clocks"
