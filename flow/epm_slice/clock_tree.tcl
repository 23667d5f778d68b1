source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

read_db build/epm_slice/5_detail_place.odb
set block [ord::get_db_block]
read_libraries {SS FF}
read_constraints constraints/epm_slice.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M6 -clock M4-M5

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on M4 and M5 at about 20.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The tree builder puts macros on a tree of their own, clocked well apart from the registers.
# They are taken off here and hung on the register tree once it is built.
set clock_net [[$block findBTerm core_clk] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}

# The tree builder finds no LEF master for its dummy loads here (CTS-0118 on
# CKINVDCx5p33, which the LEF has), so the tree is built without them.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# registers hung on a branch of the tree
# The tree builder left a register on the branch net that feeds its leaf buffers, 60 um from
# the branch buffer, with 103 ps of clock slew at TT (run slice_signoff). Such a register moves
# to the leaf buffer nearest to it on the same branch.
set moved 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set branch_leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      lappend branch_leaves $inst
    } elseif {[[$inst getMaster] isSequential]} {
      lappend registers $iterm
    }
  }
  if {![llength $branch_leaves]} {
    continue
  }
  foreach iterm $registers {
    lassign [[$iterm getInst] getLocation] x y
    set nearest [lindex [lsort -integer -index 1 [lmap leaf $branch_leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      list $leaf [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    }]] 0 0]
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    incr moved
  }
}
puts "registers moved from branch nets to leaf buffers: $moved"

# leaves of the ungated tree
# A leaf counts only if buffers alone lead back to core_clk, with no clock gate between.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set registers 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr registers
    }
  }
  if {$registers == 0} {
    continue
  }
  set upstream [[$inst findITerm A] getNet]
  while {$upstream ne $clock_net} {
    set driver [$upstream getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upstream [[[$driver getInst] findITerm A] getNet]
  }
  if {$upstream eq $clock_net} {
    lappend leaves $inst
  }
}
puts "ungated leaves: [llength $leaves]"

# SRAM clock pins on a copy of the nearest leaf buffer
# Each macro clock pin (25 fF) loads as much as 50 flops, so it gets a buffer of its own
# beside that leaf, fed from the leaf's input, and arrives with the registers around it.
set copies 0
foreach iterm $macro_clocks {
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set best 1e12
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  set name clkbuf_macro_$copies
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_$copies]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr copies
  puts [format "%s/%s on %s beside %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name [$nearest getName] [expr {$best / 1000.0}]]
}
global_connect

detailed_placement

# port budgets against the built tree
# The SDC takes its reference register, the one nearest the mean clock arrival, when it is
# read, so it is read once the wires are estimated. Read before, it chose one about 20 ps
# off the mean at SS.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints constraints/epm_slice.sdc
set_propagated_clock [all_clocks]

# setup, then hold at both corners
# The hold margin covers the step from placement estimates to extracted wires, on top of
# the fakeram's own 50 ps of hold at every corner.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 35
detailed_placement
check_placement -verbose

# figures
estimate_parasitics -placement
set report build/epm_slice/6_clock_tree_timing.txt
report_clock_skew -digits 1 > $report
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_checks -path_delay min -scenes FF -through [get_pins -hierarchical u_*macro/*] -format full_clock_expanded -digits 1 >> $report
report_clock_skew -digits 1
report_corners
report_design_area
count_cells

write_db build/epm_slice/6_clock_tree.odb
