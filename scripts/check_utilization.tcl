# Utilization of the routed slice against 52%; SLICE_FINAL names the database

set path $::env(SLICE_FINAL)
if {![file exists $path]} {
  puts "FAIL utilization: no slice database $path"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# standard cells, taps, ties and macros, without fill or decap (LEF class CORE SPACER)
set used 0.0
set macro_area 0.0
set counted 0
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr left_out
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units ** 2}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  }
  incr counted
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units ** 2}]
set utilization [expr {100 * $used / $core_area}]
puts [format "outline %.2f x %.2f um, core %.0f um2" [expr {double([$die dx]) / $units}] [expr {double([$die dy]) / $units}] $core_area]
puts [format "counted %d instances, %.0f um2 (macros %.0f um2); left out %d fill and decap cells" $counted $used $macro_area $left_out]
puts [format "utilization %.1f%% (target 52%%, within 2 points)" $utilization]

set failures 0
if {[$die dy] != 2 * [$die dx]} {
  puts "FAIL utilization: the outline is not twice as tall as wide"
  incr failures
}
if {abs($utilization - 52) > 2} {
  puts [format "FAIL utilization: %.1f%% is more than 2 points from 52%%" $utilization]
  incr failures
}
if {$failures} {
  exit 1
}
puts "utilization check: pass"
