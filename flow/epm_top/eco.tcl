source flow/lib/platform.tcl
source flow/lib/timing.tcl
source flow/epm_slice/figures.tcl

# Timing ECO on the routed top: the routed database is extracted and timed at SS and FF, and
# where setup or hold misses its margin, repair adds or resizes cells, only those cells move,
# the nets whose pins changed or moved lose their wires and are routed again, incrementally.
# With nothing to repair, the routed database passes through unchanged.
# ECO_IN and ECO_OUT name the databases; the ECO stage names its balanced database.
set in build/epm_top/8_eco_balanced.odb
set out build/epm_top/8_eco.odb
if {[info exists ::env(ECO_IN)]} {
  set in $::env(ECO_IN)
}
if {[info exists ::env(ECO_OUT)]} {
  set out $::env(ECO_OUT)
}
set dir [file dirname $out]
set stem [file rootname $out]
# ECO_REROUTE names a file of pins (instance/pin, one a line, # starts a comment) whose nets lose
# their wires and are routed again, and makes the stage route even with nothing to repair: the
# ECO stage names the pins that stopped the router in a route on a routed database
# (flow/epm_top/drt_no_access.txt).
set reroute_pins {}
if {[info exists ::env(ECO_REROUTE)]} {
  set channel [open $::env(ECO_REROUTE)]
  foreach line [split [read $channel] "\n"] {
    set pin [string trim [lindex [split $line "#"] 0]]
    if {$pin ne ""} {
      lappend reroute_pins $pin
    }
  }
  close $channel
}
set force_route [info exists ::env(ECO_REROUTE)]

# Sign-off reads hold inside a slice 4 to 6 ps worse in flat timing than alone, and global-route
# estimates stand no nearer than that, so the ECO keeps 8 ps in hand for hold and 5 for setup.
set hold_margin 8
set setup_margin 5

# extracted wires, in a session of their own, since extraction drops the router's patches from
# the database (slice route-repair stage)
# Nets named like an instance are renamed first in both sessions, since the parasitics reader
# takes such a net's internal nodes for the instance's pins (hold repair at global route).
exec openroad -no_init -no_splash -threads [sta::thread_count] -exit << [join [list \
  "read_db $in" \
  "source flow/epm_top/net_names.tcl" \
  "rename_nets_apart_from_instances \[ord::get_db_block\]" \
  "define_process_corner -ext_model_index 0 X" \
  "extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules" \
  "write_spef ${stem}_before.spef"] \n] > ${stem}_extraction.log 2>@ stderr

read_db $in
set block [ord::get_db_block]
source flow/epm_top/net_names.tcl
rename_nets_apart_from_instances $block
set congestion_report ${stem}_congestion.rpt
# libraries, constraints and the global router's state for the incremental routes, as at global
# route; the router leaves nets with wires as they are
source flow/epm_top/route_open.tcl
# The resizer updates placement estimates without routing (hold repair at global route); the
# extracted wires are read over them, and only new or split nets are estimated.
estimate_parasitics -placement
foreach corner {SS FF} {
  sta::redirect_string_begin
  read_spef -corner $corner ${stem}_before.spef
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp {STA-1652} $messages]} {
    error "the extracted parasitics name pins that do not exist"
  }
}
puts "eco: timing on the extracted routed top"
report_corners

set setup [expr {1e12 * [sta::worst_slack_scene SS max]}]
set hold [expr {1e12 * [sta::worst_slack_scene FF min]}]
if {$setup >= $setup_margin && $hold >= $hold_margin && !$force_route} {
  puts [format "eco: setup %+.1f ps and hold %+.1f ps inside their margins, nothing to repair" $setup $hold]
  file copy -force $in $out
  exit
}

# the state before repair: each cell's master and place, and each net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Setup first by threshold swaps alone: the flavours of a cell share their footprint and pins, so
# a swap keeps every wire as routed (slice route-repair stage).
proc footprint {master} {
  regsub {_(L|R|SL)$} $master {}
}
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -repair_tns 100 -skip_last_gasp
  set setup [expr {1e12 * [sta::worst_slack_scene SS max]}]
  set hold [expr {1e12 * [sta::worst_slack_scene FF min]}]
  puts [format "eco: after threshold swaps setup %+.1f ps, hold %+.1f ps" $setup $hold]
  if {$setup >= $setup_margin && $hold >= $hold_margin && !$force_route} {
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $cells_before $name] || [footprint [lindex [dict get $cells_before $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
        error "threshold swaps changed more than flavours at $name"
      }
    }
    write_db $out
    exit
  }
}

# Repair comes before the incremental route begins, as at global route: begun first, the
# resizer built its estimates from routes not yet updated and stopped (RSZ-0074).
if {$setup < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
}
if {$hold < $hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0
}

global_route -start_incremental
# Only new and resized cells move: every other placed cell is locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $cells_before $name] && [footprint [lindex [dict get $cells_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, or whose cells changed master or place, are routed again
set dirty {}
set new_cells 0
set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name]} {
    incr new_cells
  } elseif {[lreplace [dict get $cells_before $name] 0 0 [footprint [lindex [dict get $cells_before $name] 0]]] eq $now} {
    continue
  } else {
    incr changed_cells
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set dirty [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
    dict set dirty $name 1
  }
}
foreach pin $reroute_pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO_REROUTE: no instance in $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "ECO_REROUTE: no connected pin $pin"
  }
  dict set dirty [[$iterm getNet] getName] 1
  puts "eco: [[$iterm getNet] getName] routed again, for $pin"
}
set rewired 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: $new_cells new cells, $changed_cells resized or moved (flavour swaps not counted), [dict size $dirty] nets to route again ($rewired had wires)"

global_route -end_incremental -congestion_report_file ${stem}_congestion_repaired.rpt -verbose
# The detailed route runs in a session of its own (flow/epm_top/route_steps.tcl), from the
# database written here: in this session, with the timer and the resizer loaded, the router's
# passes took about 45% longer (its INCR pass 66 minutes against 45 alone).
puts "eco: repaired"
count_cells
write_db ${stem}_unrouted.odb
