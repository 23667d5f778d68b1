# The open-net route stage (8_open), on the route fix stage's routed database: a global route of
# the nets that have no wire, with no timing repair, then a route session of its own
# (flow/epm_top/route_steps.tcl, run by the make rule).
#
# The timing ECO of the route fix stage added 74 hold buffers and put their 74 nets on the global
# router's list of changed nets (flow/epm_top/eco_open_nets.tcl), but its incremental global route
# gave guides to 56 of them only, and the router, which routes only nets with guides, left the
# other 18 without wires and counted no violation (run record "AHB crossing at a core reset").
# The global route that flow/epm_top/route_open.tcl runs on a routed database routes the nets
# without wires (on the ECO stage's database it gave the five nets that that stage had left open
# their guides). This session stops unless every net of two or more pins has a wire or guides.
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

set in $::env(OPEN_IN)
set stem $::env(OPEN_STEM)
read_db $in
set block [ord::get_db_block]

# signal nets of two or more pins, by what they have: wire, guides, or neither
proc open_nets {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      continue
    }
    lappend found [list [$net getName] [llength [$net getGuides]]]
  }
  return $found
}

set before [open_nets $block]
puts "open: [llength $before] nets of two or more pins without a wire"
foreach entry $before {
  puts "open: [lindex $entry 0] without a wire"
}
if {[llength $before] == 0} {
  error "open: every net has a wire, so this stage has nothing to route"
}

set congestion_report ${stem}_congestion.rpt
source flow/epm_top/route_open.tcl

set unguided 0
foreach entry [open_nets $block] {
  if {[lindex $entry 1] == 0} {
    puts "open: [lindex $entry 0] still has neither wire nor guides"
    incr unguided
  }
}
if {$unguided > 0} {
  error "open: $unguided nets without a wire have no guides after the global route"
}
puts "open: every net without a wire has guides"
count_cells
write_db ${stem}_unrouted.odb
