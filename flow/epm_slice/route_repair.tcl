source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

# extracted wires, in a session of their own
# Extraction drops the router's patches from the database (48,000 on the slice, and the GDS then
# broke via enclosure 10,000 times), so this session reads only its parasitics.
set spef build/epm_slice/8_repair_extracted.spef
exec openroad -no_init -no_splash -threads [sta::thread_count] -exit << [join [list \
  "read_db build/epm_slice/8_detail_route.odb" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_spef $spef"] \n] > build/epm_slice/8_repair_extraction.log 2>@ stderr

read_db build/epm_slice/8_detail_route.odb
set block [ord::get_db_block]
read_libraries {SS FF}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M6 -clock M4-M5
foreach corner {SS FF} {
  read_spef -corner $corner build/epm_slice/8_repair_extracted.spef
}
set ::clock_tree_built 1
read_constraints constraints/epm_slice.sdc
set_propagated_clock [all_clocks]
puts "before repair"
report_corners

# setup by threshold swaps alone
# The Vt flavours of a cell share their footprint and pins, so a swap keeps every wire as routed
# and needs no new routing. A full repair, with new cells and every wire routed again from the
# guides, runs only when the swaps leave setup or hold short.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 -skip_last_gasp
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    error "threshold swaps added $name"
  }
  set before [dict get $cells_before $name]
  set after [[$inst getMaster] getName]
  if {$before ne $after} {
    if {[regsub {_(L|R|SL)$} $before {}] ne [regsub {_(L|R|SL)$} $after {}]} {
      error "threshold swaps changed $name from $before to $after"
    }
    incr swapped
  }
}
puts "repair: $swapped cells swapped to a faster flavour"
puts "after swaps"
report_corners

set setup [expr {1e12 * [sta::worst_slack_scene SS max]}]
set hold [expr {1e12 * [sta::worst_slack_scene FF min]}]
# A routed net over the slew or capacitance limit needs a new buffer or a larger driver too.
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "repair: setup [format %.1f $setup] ps, hold [format %.1f $hold] ps, $slews slew and $caps capacitance violations"
if {$setup < 0 || $hold < 0 || $slews > 0 || $caps > 0} {
  # full repair on extracted wires
  # New and resized nets have no extracted wires, so setup and hold keep 5 ps in hand.
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5

  # Only new and resized cells move. The rest are locked while they are legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental -congestion_report_file build/epm_slice/8_repair_congestion.rpt

  # An incremental detailed route around the changed nets broke a neighbour's connection and then
  # crashed (run slice_route_112), so every signal wire is destroyed and the router starts again
  # from the guides, the changed nets' guides renewed by the incremental global route.
  set added 0
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
      incr added
    }
  }
  puts "repair: full repair with $added cells added, every wire routed again"
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc build/epm_slice/8_repair_drc.rpt -verbose 1
}
check_antennas

write_db build/epm_slice/8_repair.odb
