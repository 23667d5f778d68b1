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

# pins and places of every net, to find the wires that a repair changes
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

# hold in shift mode
# Shift times the top's inputs from 30 ps before the mean clock arrival, where the flow's own
# mode allows 10 ps after it, so those paths miss hold by up to 27 ps at FF (sign-off run on
# the routed slice). Hold buffers go on the register side, since a port net that lost its wires
# broke the incremental detailed route (run slice_route_112). Only the changed nets lose theirs.
set ::env(SIGNOFF_MODE) shift
read_constraints constraints/epm_slice.sdc
set_propagated_clock [all_clocks]
puts "shift mode"
report_corners
set pins_before [net_pins]
global_route -start_incremental

# tie cells, one a load
# Synthesis leaves one tie cell for each constant, and repair does not buffer a constant net,
# so the buffers of the E-TAG's zero bits hung on one long net (slew 0.42 ns at their inputs).
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $library/$cell/$port
}

# registers hung on a branch of the tree
# The tree builder left a register beside the branch net that feeds its leaf buffers, 60 um
# from the branch buffer (103 ps of clock slew at TT). Such a register moves to the leaf
# buffer nearest to it on the same branch.
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend leaves $inst
    } elseif {[string match {*DF*} [[$inst getMaster] getName]]} {
      lappend registers $iterm
    }
  }
  if {![llength $leaves]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest [lindex [lsort -integer -index 1 [lmap leaf $leaves {
      lassign [$leaf getLocation] lx ly
      list $leaf [expr {abs($lx - $x) + abs($ly - $y)}]
    }]] 0 0]
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts "clock: [[$iterm getInst] getName] moved to [$nearest getName]"
    incr moved
  }
}
puts "repair: $moved registers moved from branch nets to leaf buffers"

set port_nets [lmap bterm [$block getBTerms] { [$bterm getNet] getName }]
set_dont_touch [get_nets $port_nets]
set hold_cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
unset_dont_touch [get_nets $port_nets]
set hold_buffers [expr {[llength [$block getInsts]] - $hold_cells_before}]
puts "repair: $hold_buffers hold buffers for shift mode"
report_corners
if {[net_pins] ne $pins_before} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  # A hold buffer that abutted a register left its D pin no access point (DRT-1231), so new
  # cells keep a site clear on each side.
  set added [lmap inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]]} continue
    $inst getName
  }]
  set_placement_padding -instances [get_cells $added] -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set pins_after [net_pins]
  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
      continue
    }
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  puts "repair: $rerouted nets rerouted"
  global_route -end_incremental -congestion_report_file build/epm_slice/8_repair_congestion.rpt

  # Should a pin still find no access point, every signal wire is routed again from the guides.
  if {[catch {detailed_route -output_drc build/epm_slice/8_repair_drc.rpt -verbose 1} message]} {
    puts "repair: incremental detailed route stopped ($message), every wire routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc build/epm_slice/8_repair_drc.rpt -verbose 1
  }
} else {
  global_route -end_incremental
}

# back to the flow's own mode
unset ::env(SIGNOFF_MODE)
unset_case_analysis [get_ports {scan_mode scan_en}]
read_constraints constraints/epm_slice.sdc
set_propagated_clock [all_clocks]
set setup [expr {1e12 * [sta::worst_slack_scene SS max]}]
set hold [expr {1e12 * [sta::worst_slack_scene FF min]}]
if {$setup < 0 || $hold < 0} {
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
