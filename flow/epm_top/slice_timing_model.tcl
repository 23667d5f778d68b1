source flow/lib/platform.tcl
source flow/lib/timing.tcl

# One corner a session, so that no corner's view takes another's clock-to-output.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $::env(SLICE_DB)
read_sdc flow/epm_top/slice_views.sdc

# A slice with a built tree, whose clock port drives a few buffers rather than every register,
# is timed with its clock propagated, and wires are estimated once it is placed.
set block [ord::get_db_block]
set clock_loads [llength [[[$block findBTerm core_clk] getNet] getITerms]]
set tree_built [expr {$clock_loads < [llength [all_registers]] / 2}]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}
# A routed slice is timed on its extracted wires, written beside its final database.
set spef [file rootname $::env(SLICE_DB)].spef
if {[file exists $spef]} {
  read_spef $spef
  puts "parasitics from $spef"
} elseif {[[lindex [$block getInsts] 0] isPlaced]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set model build/epm_slice_views/epm_slice_$corner.lib
write_timing_model -library_name epm_slice_$corner -cell_name epm_slice $model

# Without a tree the model's clock-tree-path arcs hold the delay of the bare clock net (about
# 390 ps at SS), and OpenSTA takes that off every clock-to-output arc at the top. They are zeroed
# until the slice has a tree, since its clock is ideal until then.
if {!$tree_built} {
  set channel [open $model r]
  set text [read $channel]
  close $channel
  set text [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+} $text {\10.00000\20.00000}]
  set channel [open $model w]
  puts -nonewline $channel $text
  close $channel
}
puts "timing model at $corner: [llength [get_ports *]] ports, clock port loads $clock_loads, propagated $tree_built"
