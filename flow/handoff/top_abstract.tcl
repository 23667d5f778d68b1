source flow/lib/platform.tcl

read_db build/epm_top/9_final.odb
set block [ord::get_db_block]
set handoff build/handoff/epm_top
file mkdir $handoff

write_abstract_lef -bloat_occupied_layers $handoff/epm_top.lef

# pin order, by edge and along it
set die [$block getDieArea]
set width [expr {[$die xMax] / 1000.0}]
set height [expr {[$die yMax] / 1000.0}]
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {$x <= 0.5} {
      lappend pins [list west $y [$box getTechLayer] [$bterm getName] $x]
    } elseif {$x >= $width - 0.5} {
      lappend pins [list east $y [$box getTechLayer] [$bterm getName] $x]
    } elseif {$y <= 0.5} {
      lappend pins [list south $x [$box getTechLayer] [$bterm getName] $y]
    } elseif {$y >= $height - 0.5} {
      lappend pins [list north $x [$box getTechLayer] [$bterm getName] $y]
    } else {
      error "pin [$bterm getName] at ($x, $y) is on no edge"
    }
  }
}
set channel [open $handoff/epm_top.pins w]
puts $channel "# edge layer x y pin"
foreach edge {west south north east} {
  foreach pin [lsort -real -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
    lassign $pin side along layer name across
    if {$edge in {west east}} {
      set xy [list $across $along]
    } else {
      set xy [list $along $across]
    }
    puts $channel [format "%-5s %-3s %8.3f %8.3f %s" $edge [$layer getName] {*}$xy $name]
  }
}
close $channel
puts "abstract: [llength $pins] signal pins"
