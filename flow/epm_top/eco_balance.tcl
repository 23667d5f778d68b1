source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

# Clock balance of the slices against the strip on the routed top's extracted wires, ahead of the
# timing ECO. The balances of the clock-tree and global-route stages rest on estimated wires and
# take each slice's insertion from its timing view, which gives the latest register's arrival
# (max_clock_tree_path); the flat timing check judges the mean of each slice's registers, about
# 50 ps earlier at SS and 35 at FF. On the top of run top_route_stages the flat check read slices 4
# to 7 about 58 ps early at both corners. Here the slices' insertion is the mean of the routed
# slice's registers (flow/epm_top/slice_insertion.tcl), measured with the slew that the top gives
# the slice's clock pin, and the offsets are balanced as in flow/epm_top/clock_balance.tcl, trims
# ahead of single slices allowed. Delay buffers go beside the load whose net they split, where
# that net is a few micrometres long, so that the extracted wires of the rest of the tree stand.
# The balance's nets lose their wires; the timing ECO (flow/epm_top/eco.tcl) that follows routes
# them with its own.
# BALANCE_IN and BALANCE_OUT name the databases.
set in $::env(BALANCE_IN)
set out $::env(BALANCE_OUT)
set stem [file rootname $out]

# extracted wires, in a session of their own (flow/epm_top/eco.tcl); for a trial, BALANCE_SPEF
# names an extraction of the same database made before
set spef ${stem}_before.spef
if {[info exists ::env(BALANCE_SPEF)]} {
  set spef $::env(BALANCE_SPEF)
} else {
exec openroad -no_init -no_splash -threads [sta::thread_count] -exit << [join [list \
  "read_db $in" \
  "source flow/epm_top/net_names.tcl" \
  "rename_nets_apart_from_instances \[ord::get_db_block\]" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_spef $spef"] \n] > ${stem}_extraction.log 2>@ stderr
}

read_db $in
set block [ord::get_db_block]
source flow/epm_top/net_names.tcl
rename_nets_apart_from_instances $block
read_libraries {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner build/epm_slice_views/epm_slice_$corner.lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_constraints constraints/epm_top.sdc
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  sta::redirect_string_begin
  read_spef -corner $corner $spef
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-1652} $messages]} {
    error "the extracted parasitics name pins that do not exist"
  }
}
report_corners

source flow/epm_top/clock_balance.tcl

# the slew at the slices' clock pins at one corner, mean over the slices
proc pin_slew {pin corner} {
  sta::redirect_string_begin
  report_slews -scenes $corner $pin
  set text [sta::redirect_string_end]
  set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  if {[llength $values] == 0} {
    error "no slew at $pin at $corner in: $text"
  }
  return [tcl::mathfunc::max {*}$values]
}
set insertions [dict create]
foreach corner {SS FF} {
  set slews [lmap slice $slices { pin_slew $slice/core_clk $corner }]
  set slew [expr {[tcl::mathfunc::max {*}$slews] / 1.0}]
  set text [exec env CORNER=$corner PIN_SLEW=$slew SLICE_NETLIST=build/epm_slice/9_final.v SLICE_SPEF=build/epm_slice/9_final.spef \
    sta -no_init -no_splash -threads 1 -exit flow/epm_top/slice_insertion.tcl 2>@ stderr]
  if {![regexp {insertion \w+ ([0-9.]+) ps} $text -> value]} {
    error "no slice insertion at $corner: $text"
  }
  puts [format "balance: slice clock pin slew %.1f ps at %s, the slice registers' mean insertion %.1f ps" $slew $corner $value]
  dict set insertions $corner $value
}
# in place of the timing view's latest register
proc slice_insertion {corner} {
  dict get $::insertions $corner
}

# the state before: each net's pins
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}

puts "balance: on the extracted routed top"
balance_clock eco 1 {} {}
clock_offsets

# The new delay buffers are legalized with every other cell held in place.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed lose their wires, as do the new buffers' nets
set rewired 0
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} {
    continue
  }
  incr touched
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
puts "balance: $added cells added or taken out, $touched nets to route again ($rewired had wires)"
write_db $out
