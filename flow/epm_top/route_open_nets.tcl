# Guide check of the ECO stage (8_eco), between its timing ECO and its route session: the router
# routes only nets that have global-route guides and counts no violation for a net without, so a
# net that the ECO left with neither wire nor guides would stay open unseen until the final
# stage's check (flow/epm_top/check_routed.tcl).
#
# The ECO's incremental global route does not always give guides to every net on its list: on the
# layout of flow f6ef1c2 it left 5 of 248 nets without guides in one ECO and 18 of 74 in the next
# (run record "AHB crossing at a core reset"); why was not found. The global route that
# flow/epm_top/route_open.tcl runs on a routed database routes the nets without wires (on that
# layout, "Routed nets: 18"). So where any net of two or more pins has neither wire nor guides,
# this session runs that global route and stops unless each net without a wire then has guides,
# and writes the ECO's unrouted database again; where none has, it leaves the database as it is.
source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

set stem $::env(OPEN_STEM)
read_db ${stem}_unrouted.odb
set block [ord::get_db_block]

# signal nets of two or more pins without a wire, each with its count of guides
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
proc unguided {entries} {
  lmap entry $entries { if {[lindex $entry 1] == 0} { lindex $entry 0 } else { continue } }
}

set before [open_nets $block]
set missing [unguided $before]
puts "open: [llength $before] nets of two or more pins without a wire, [llength $missing] of them without guides"
foreach name $missing {
  puts "open: $name has neither wire nor guides"
}
if {[llength $missing] == 0} {
  puts "open: every net without a wire has guides, the database stands as the ECO wrote it"
  exit
}

set congestion_report ${stem}_guides_congestion.rpt
source flow/epm_top/route_open.tcl

set missing [unguided [open_nets $block]]
foreach name $missing {
  puts "open: $name still has neither wire nor guides"
}
if {[llength $missing] > 0} {
  error "open: [llength $missing] nets without a wire have no guides after the global route"
}
puts "open: every net without a wire has guides after the global route"
count_cells
write_db ${stem}_unrouted.odb
