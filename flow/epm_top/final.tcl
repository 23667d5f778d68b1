source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

read_db build/epm_top/8_eco.odb
set block [ord::get_db_block]
source flow/epm_top/check_routed.tcl
check_routed $block

# fill, in each flavour
set fillers {}
foreach suffix [dict values $vt_suffix] {
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose

# supplies of the fill and the repair cells
# global_connect skips cells marked do-not-touch, as the clock trunk's and the balance's buffers
# are, and left their 50 supply pins on no net in a sign-off run, so the mark is lifted for it.
set untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouched $inst
  }
}
global_connect
foreach inst $untouched {
  $inst setDoNotTouch 1
}
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net"
}
puts "final: every supply pin on its net, [llength $untouched] do-not-touch cells connected"
check_power_grid -net VDD
check_power_grid -net VSS

# nets named like an instance
source flow/epm_top/net_names.tcl
rename_nets_apart_from_instances $block

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db build/epm_top/9_final.odb
write_def build/epm_top/9_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] build/epm_top/9_final.v

# timing on extracted wires, each corner read on its own, then the SDC
read_libraries {SS FF}
read_liberty -corner SS build/epm_slice_views/epm_slice_SS.lib
read_liberty -corner FF build/epm_slice_views/epm_slice_FF.lib
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/epm_top/9_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner build/epm_top/9_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/epm_top.sdc
set_propagated_clock [all_clocks]

# figures
set report build/epm_top/9_final_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_corners
report_design_area
count_cells
