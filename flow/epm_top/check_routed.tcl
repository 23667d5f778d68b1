# Stops the stage that sources it when a signal net of two or more pins has no wire. The router
# routes only nets that have global-route guides and ends with no violation counted for a net it
# skipped, so a net that an ECO added without guides stays open unseen until extraction or
# sign-off (run record "AHB crossing at a core reset", final stage).
proc check_routed {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} {
      continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2 && [$net getWire] eq "NULL"} {
      lappend open [$net getName]
    }
  }
  foreach name [lrange $open 0 19] {
    puts "check_routed: no wire on $name"
  }
  if {[llength $open] > 0} {
    error "check_routed: [llength $open] nets of two or more pins without a wire"
  }
  puts "check_routed: every net of two or more pins has a wire"
}
