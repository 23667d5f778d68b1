# Floorplan and scan targets of the placed slice; CHECK_DB names the database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc microns {dbu} {
  return [expr {$dbu / 1000.0}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set width [$die dx]
set height [$die dy]
if {$height != 2 * $width} {
  fail "outline [microns $width] x [microns $height] um is not twice as tall as wide"
}
if {[$die xMin] % 192 || [$die yMin] % 192 || $height % 192} {
  fail "origin or height off the triple M6 pitch (0.192 um)"
}

# utilization: standard cells, taps and macros over the core
# The placed slice sits a few points under the routed 52%, before the clock tree and hold buffers.
set used 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < 46.0 || $utilization > 54.0} {
  fail [format "utilization %.1f%% is not within 46%% to 54%% at placement" $utilization]
}

# macros: kind, half, orientation and pin channel
# fakeram pins lie on the master's west edge, so R0 faces west and MY faces east.
set kinds {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set orient [$inst getOrient]
  set master [[$inst getMaster] getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  if {$master eq "fakeregfile_64x64"} {
    dict lappend kinds age $name
    if {$centre_y < [$die yMax] / 3 || $centre_y > 2 * [$die yMax] / 3} {
      fail "$name is outside the band between the halves"
    }
    continue
  }
  if {[string match u_ig_bank* $name]} {
    dict lappend kinds ingress $name
    if {$centre_y > [$die yMax] / 2} {
      fail "$name is not in the south half"
    }
  } elseif {[string match u_egress* $name]} {
    dict lappend kinds egress $name
    if {$centre_y < [$die yMax] / 2} {
      fail "$name is not in the north half"
    }
  }
  if {$orient ni {R0 MY}} {
    fail "$name has orientation $orient; fakeram pins must stay on a vertical edge, upright"
    continue
  }

  # the channel in front of the pins, to the next macro or the core edge
  set reach [expr {$orient eq "R0" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other eq $inst || [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {$orient eq "R0" && [$other_box xMax] <= [$box xMin]} {
      set reach [expr {min($reach, [$box xMin] - [$other_box xMax])}]
    }
    if {$orient eq "MY" && [$other_box xMin] >= [$box xMax]} {
      set reach [expr {min($reach, [$other_box xMin] - [$box xMax])}]
    }
  }
  if {$reach < 14000} {
    fail "$name faces a pin channel of [microns $reach] um, under 14 um"
  }
}
foreach {kind count} {ingress 2 egress 4 age 1} {
  set found [expr {[dict exists $kinds $kind] ? [llength [dict get $kinds $kind]] : 0}]
  if {$found != $count} {
    fail "$found $kind macros, expected $count"
  }
}

# keep-outs: no standard cell within 2 um of a macro, no macro overlap
proc overlap {box xl yl xh yh} {
  expr {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl}
}
set halo 2000
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    if {$other ne $inst && [overlap [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
  set keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  foreach cell $cells {
    if {[overlap [$cell getBBox] {*}$keepout]} {
      fail "[$cell getName] lies within 2 um of [$inst getName]"
      break
    }
  }
}

# pin sides and layers
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} {
    fail "$name has no pin"
    continue
  }
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } elseif {[$box yMin] == [$die yMin]} {
    set side south
  } else {
    set side north
  }
  switch -glob $name {
    ig_* { set wanted {south M5} }
    eg_* { set wanted {north M5} }
    scan_* { set wanted {south M5} }
    default { set wanted [list west $layer] }
  }
  if {[list $side $layer] ne $wanted} {
    fail "$name is on the $side edge on $layer, expected [join $wanted { on }]"
  }
}

# routing layers: the flow's settings stop at M6
foreach script [glob flow/epm_slice/*.tcl] {
  set channel [open $script]
  foreach line [split [read $channel] \n] {
    if {[regexp {set_routing_layers.*-(signal|clock)\s+M(\d)-M(\d)} $line -> kind bottom top] && $top > 6} {
      fail "$script routes $kind nets up to M$top"
    }
  }
  close $channel
}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 6} {
        fail "[$net getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

# M6 reservation: every third track from the origin obstructed over the full width,
# and no strap or pin on it
set m6 [[ord::get_db_tech] findLayer M6]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
    dict set reserved [expr {([$box yMin] + [$box yMax]) / 2}] 1
  }
}
set missing 0
for {set y [expr {[$die yMin] + 16}]} {$y < [$die yMax]} {incr y 192} {
  if {![dict exists $reserved $y]} {
    incr missing
  }
}
if {$missing} {
  fail "$missing reserved M6 tracks are not obstructed"
}
set straps 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        incr straps
        for {set y [expr {[$die yMin] + 16}]} {$y < [$die yMax]} {incr y 192} {
          if {[$box yMin] < $y + 16 + 32 && [$box yMax] > $y - 16 - 32} {
            fail "$name strap at y [microns [$box yMin]] is within one spacing of the reserved track at [microns $y]"
          }
        }
      }
    }
  }
  if {[llength [$block findBTerm $name]] == 0 || [$block findBTerm $name] eq "NULL"} {
    fail "no $name supply pin"
  }
}
if {$straps == 0} {
  fail "no M6 supply straps"
}

# supplies: every cell and macro on VDD and VSS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type)} {
      fail "[$inst getName] has its [[$iterm getMTerm] getName] pin off the supply"
    }
  }
}

# scan chains: from each scan_in through SI and QN, at most 400 flops, one clock
set channel [open rtl/epm_pkg.sv]
regexp {SLICE_SCAN_CHAINS\s*=\s*(\d+)} [read $channel] -> chains
close $channel
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm CLK]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}
set flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  } elseif {[string match DFF* [[$inst getMaster] getName]]} {
    fail "[$inst getName] is a flop without scan"
  }
}

# flops and ports that a net reaches through buffers
proc reached {net} {
  set flops {}
  set ports {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach port [$net getBTerms] {
      lappend ports [$port getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $flops $ports]
}

set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  while {1} {
    lassign [reached $net] next ports
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    incr length
    dict set clocks [clock_source [$flop findITerm CLK]] 1
    set net [[$flop findITerm QN] getNet]
    if {$length > $flops} {
      fail "chain $chain loops"
      break
    }
  }
  if {[llength $next] > 1} {
    fail "chain $chain branches after $length flops"
  } elseif {"scan_out\[$chain\]" ni $ports} {
    fail "chain $chain ends at [join $ports {, }] instead of scan_out\[$chain\]"
  }
  if {$length > 400} {
    fail "chain $chain has $length flops"
  }
  if {[dict size $clocks] != 1} {
    fail "chain $chain mixes clocks: [dict keys $clocks]"
  }
  incr stitched $length
}
puts "scan: $stitched of $flops flops on $chains chains"
if {$stitched != $flops} {
  fail "[expr {$flops - $stitched}] flops are on no chain"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
