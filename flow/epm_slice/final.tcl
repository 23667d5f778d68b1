source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

read_db build/epm_slice/8_repair.odb
set block [ord::get_db_block]

# utilization: standard cells, taps and macros over the core, before fill
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
    continue
  }
  set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "utilization %.1f%% (%.0f of %.0f um2)" [expr {100 * $used / $core_area}] $used $core_area]

# outline for 52%, twice as tall as wide, with the same margin
# (width - 2 margin) (2 width - 2 margin) = used / 0.52
set margin [expr {([$core xMin] - [[$block getDieArea] xMin]) / 1000.0}]
set target [expr {$used / 0.52}]
set width [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $target))) / 4}]
set step 4.32
set below [expr {floor($width / $step) * $step}]
set above [expr {$below + $step}]
foreach candidate [list $below $above] {
  set candidate_core [expr {($candidate - 2 * $margin) * (2 * $candidate - 2 * $margin)}]
  puts [format "width %.2f um gives %.1f%%" $candidate [expr {100 * $used / $candidate_core}]]
}
puts [format "width for 52%%: %.2f um" $width]

# fill, in each flavour, since the placer fills a gap only with its neighbours' implant
set fillers {}
foreach suffix [dict values $vt_suffix] {
  lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
check_placement -verbose

# supplies of the fill and the repair cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db build/epm_slice/9_final.odb
write_def build/epm_slice/9_final.def
write_verilog -remove_cells [concat $fillers $tap_cell] build/epm_slice/9_final.v

# timing on extracted wires, each corner read on its own, then the SDC
read_libraries {SS FF}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/epm_slice/9_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner build/epm_slice/9_final.spef
}
set ::clock_tree_built 1
read_constraints constraints/epm_slice.sdc
set_propagated_clock [all_clocks]

# figures
set report build/epm_slice/9_final_timing.txt
report_clock_skew -digits 1 > $report
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_clock_skew -digits 1
report_corners
report_design_area
count_cells
