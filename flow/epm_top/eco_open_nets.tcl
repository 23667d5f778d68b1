# The timing ECO (flow/epm_top/eco.tcl) of the ECO stage (8_eco), with every net of two or more
# pins that has neither a wire nor global-route guides just before the incremental global route
# ends disconnected from its pins and connected again, which puts it on the global router's list
# of changed nets. The router routes only nets with guides and counts no violation for a net
# without, and on the layout of flow f6ef1c2 the ECO's incremental global route left new
# hold-buffer nets without guides (run record "AHB crossing at a core reset"); this did not give
# all of them guides there, so the stage's guide check (flow/epm_top/route_open_nets.tcl) follows.
# The ECO runs through flow/epm_top/eco_port_hold.tcl, so that it reads the margins of the SDC
# named in ECO_SDC (flow/epm_top/eco_port_margin.sdc).
proc eco_open_nets {command op} {
  if {[lsearch -exact $command -end_incremental] < 0} {
    return
  }
  set block [ord::get_db_block]
  set touched 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] ne "NULL" || [llength [$net getGuides]] > 0} {
      continue
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
    puts "eco: [$net getName] had neither wire nor guides, its pins connected again"
    incr touched
  }
  puts "eco: $touched nets without wire or guides"
}
trace add execution global_route enter eco_open_nets
source flow/epm_top/eco_port_hold.tcl
