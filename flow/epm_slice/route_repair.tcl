source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

read_db build/epm_slice/8_detail_route.odb
set block [ord::get_db_block]
read_libraries {SS FF}
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M6 -clock M4-M5

# extracted wires, each corner read on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/epm_slice/8_repair_extracted.spef
foreach corner {SS FF} {
  read_spef -corner $corner build/epm_slice/8_repair_extracted.spef
}
set ::clock_tree_built 1
read_constraints constraints/epm_slice.sdc
set_propagated_clock [all_clocks]
puts "before repair"
report_corners

# pins and places of every net, to find the wires that the repair breaks
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set pins_before [net_pins]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}

# repair on extracted wires
# New and resized nets have no extracted wires, so setup keeps 5 ps in hand and hold 5 ps.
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

# wires of every net whose pins changed or moved are rerouted
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "repair: $added cells added, $resized resized, $rerouted nets to reroute"
global_route -end_incremental -congestion_report_file build/epm_slice/8_repair_congestion.rpt

detailed_route -output_drc build/epm_slice/8_repair_drc.rpt -verbose 1
check_antennas

write_db build/epm_slice/8_repair.odb
