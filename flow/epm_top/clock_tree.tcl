source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

read_db build/epm_top/5_clock_trunk.odb
set block [ord::get_db_block]
read_libraries {SS FF}
read_liberty -corner SS build/epm_slice_views/epm_slice_SS.lib
read_liberty -corner FF build/epm_slice_views/epm_slice_FF.lib
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal M2-M7 -clock M2-M7
set_wire_rc -clock -layer M5

# strip trees
# The trunk stands as placed. The tree builder is shown the strip root's output and the fabric
# pin as its only clocks, so it builds the strip's trees, gated branches included, and leaves
# the trunk and the slices' leaves alone.
create_clock -name strip_root -period 1000 [get_pins clock_strip_leaf/Y]
create_clock -name fabric_clk -period 4000 [get_ports fabric_clk]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
delete_clock [get_clocks strip_root]

# the real clocks, propagated
set ::clock_tree_built 1
read_constraints constraints/epm_top.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# slices in pipe order
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "epm_slice"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    lappend slices [list $index [$inst getName]]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] { lindex $entry 1 }]

# the slice's own insertion delay at each corner, from its timing views
proc slice_insertion {corner} {
  set channel [open build/epm_slice_views/epm_slice_$corner.lib]
  set text [read $channel]
  close $channel
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"} $text -> value]} {
    error "no max_clock_tree_path in the slice's $corner view"
  }
  # the views' time unit is 1 ps
  return $value
}

# arrival at a pin at one corner, mean of its early and late rise
proc pin_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at $pin at $corner"
  }
  return [expr {($early + $late) / 2}]
}

# The slices' registers must see the clock within 30 ps of the strip registers' mean arrival.
proc clock_offsets {} {
  global slices
  set offsets {}
  foreach corner {SS FF} {
    set strip [mean_clock_arrival core_clk $corner]
    set insertion [slice_insertion $corner]
    foreach slice $slices {
      set arrival [expr {[pin_arrival $slice/core_clk $corner] + $insertion}]
      set offset [expr {$arrival - $strip}]
      puts [format "clock %s %s: slice registers %.1f ps, strip mean %.1f ps, offset %+.1f ps" $corner $slice $arrival $strip $offset]
      dict lappend offsets $slice $offset
    }
  }
  return $offsets
}

# delay buffer ahead of one load, kept beside it
proc delay_before {load name master} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $load]
  set net [$iterm getNet]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $output
  $inst setDoNotTouch $kept
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $output
  lassign [[$iterm getInst] getLocation] x y
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

# balance
# The delay buffers and the slices' trees scale differently between the corners, so each round
# centres the whole spread of offsets, both corners and every slice, on zero rather than their
# mean. A BUFx4 adds about 20 ps and a BUFx2 about 12 ps. The strip's root is delayed when the
# slices are late, and every slice pin when they are early.
set coarse 20.0
set fine 12.0
set inserted 0
for {set round 0} {$round < 3} {incr round} {
  set offsets [clock_offsets]
  set all [concat {*}[dict values $offsets]]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set middle [expr {($low + $high) / 2}]
  set coarse_count [expr {int(abs($middle) / $coarse)}]
  set rest [expr {abs($middle) - $coarse_count * $coarse}]
  set fine_count [expr {$rest > $fine / 2 ? 1 : 0}]
  if {$rest > ($coarse + $fine) / 2} {
    set coarse_count [expr {$coarse_count + 1}]
    set fine_count 0
  }
  puts [format "balance round %d: offsets %+.1f to %+.1f ps, %d BUFx4 and %d BUFx2" $round $low $high $coarse_count $fine_count]
  if {$coarse_count + $fine_count == 0} {
    break
  }
  if {$middle > 0} {
    set loads {clock_strip_leaf/A}
  } else {
    set loads [lmap slice $slices { string cat $slice /core_clk }]
  }
  foreach load $loads {
    set masters [concat [lrepeat $coarse_count BUFx4_ASAP7_75t_L] [lrepeat $fine_count BUFx2_ASAP7_75t_L]]
    set step 0
    foreach master $masters {
      delay_before $load clock_delay_[regsub -all {\W} $load _]_${round}_$step $master
      incr step
      incr inserted
    }
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "balance: $inserted delay buffers"

# repair against the tree, at both corners
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# figures
estimate_parasitics -placement
clock_offsets
report_corners
set report build/epm_top/6_clock_tree_timing.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $report
report_clock_skew -digits 1 >> $report
report_design_area

write_db build/epm_top/6_clock_tree.odb
