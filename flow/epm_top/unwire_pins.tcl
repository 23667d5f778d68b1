# For the ECO stage's route session (flow/epm_top/route_steps.tcl): the nets of the pins listed in
# STEM_no_access.txt, where the router stopped on a pin without an access point, lose their wires
# in STEM_unrouted.odb, so that the router routes them anew along their global-route guides. The
# stage stops if such a net has no guides.
set stem $::env(ROUTE_STEM)
read_db ${stem}_unrouted.odb
set block [ord::get_db_block]
set channel [open ${stem}_no_access.txt]
set pins [lsort -unique [split [string trim [read $channel]] "\n"]]
close $channel
foreach pin $pins {
  set slash [string last / $pin]
  set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  }
  if {$inst eq "NULL"} {
    error "unwire: no instance in $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "unwire: no connected pin $pin"
  }
  set net [$iterm getNet]
  if {[llength [$net getGuides]] == 0} {
    error "unwire: [$net getName] of $pin has no guides"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    puts "unwire: [$net getName] lost its wires, for $pin"
  } else {
    puts "unwire: [$net getName] of $pin has no wire"
  }
}
write_db ${stem}_unrouted.odb
