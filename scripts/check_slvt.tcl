# SLVT share of each level; SLICE_FINAL and TOP_FINAL name the databases

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

foreach {level path} [list slice $::env(SLICE_FINAL) top $::env(TOP_FINAL)] {
  if {![file exists $path]} {
    fail "$level SLVT share: no database $path"
    continue
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]

  # standard cells, ties included, without taps, fill, decap or macros
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    if {[string match {*_SL} [$master getName]]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $database

  if {$cells == 0} {
    fail "$level SLVT share: no standard cells in $path"
    continue
  }
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "%s SLVT %.1f%% (%d of %d cells, limit 32%%)" $level $share $slvt $cells]
  if {$share > 32} {
    fail [format "%s SLVT share %.1f%% is over 32%%" $level $share]
  }
}

if {$failures} {
  exit 1
}
puts "SLVT check: pass"
