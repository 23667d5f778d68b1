# Row of slices on the top and the channels around it; TOP_FINAL names the database

set path $::env(TOP_FINAL)
if {![file exists $path]} {
  puts "FAIL gaps: no top database $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc microns {value} {
  format %.3f [expr {double($value) / $::units}]
}

# slices in pipe order
set slices {}
foreach index {0 1 2 3 4 5 6 7} {
  set inst [$block findInst u_slice_$index]
  if {$inst eq "NULL"} {
    fail "gaps: no instance u_slice_$index"
  } elseif {[[$inst getMaster] getName] ne "epm_slice"} {
    fail "gaps: u_slice_$index is a [[$inst getMaster] getName], not an epm_slice"
  } else {
    lappend slices $inst
  }
}
set copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "epm_slice"} {
    incr copies
  }
}
if {$copies != 8} {
  fail "gaps: $copies epm_slice instances, expected 8"
}
if {[llength $slices] != 8} {
  puts "gaps check: $failures failures"
  exit 1
}

# one row, one orientation
set first [lindex $slices 0]
foreach slice $slices {
  puts "[$slice getName] at [microns [[$slice getBBox] xMin]] [microns [[$slice getBBox] yMin]] um, [$slice getOrient]"
  if {[[$slice getBBox] yMin] != [[$first getBBox] yMin]} {
    fail "gaps: [$slice getName] stands at y [microns [[$slice getBBox] yMin]] um, off the row of [$first getName] at [microns [[$first getBBox] yMin]] um"
  }
  if {[$slice getOrient] ne [$first getOrient]} {
    fail "gaps: [$slice getName] has orientation [$slice getOrient], [$first getName] has [$first getOrient]"
  }
}

# between neighbours
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
  set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
  puts "gap [$west getName] to [$east getName] [microns $gap] um"
  if {$gap < 0} {
    fail "gaps: [$east getName] overlaps or stands west of [$west getName]"
  } elseif {$gap > 10 * $units} {
    fail "gaps: [$west getName] to [$east getName] is [microns $gap] um, over 10 um"
  }
}

# to the die edges
# The strip west of u_slice_0 has no drawn boundary, so that gap is not measured here.
set die [$block getDieArea]
set last [lindex $slices end]
foreach {edge slice gap} [list \
  south $first [expr {[[$first getBBox] yMin] - [$die yMin]}] \
  north $first [expr {[$die yMax] - [[$first getBBox] yMax]}] \
  east $last [expr {[$die xMax] - [[$last getBBox] xMax]}]] {
  puts "gap [$slice getName] to the $edge edge [microns $gap] um"
  if {$gap > 10 * $units} {
    fail "gaps: [$slice getName] to the $edge edge is [microns $gap] um, over 10 um"
  }
}

if {$failures} {
  puts "gaps check: $failures failures"
  exit 1
}
puts "gaps check: pass"
