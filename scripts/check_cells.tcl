# Placed cells of each level against the plan and the ceilings; SLICE_FINAL and TOP_FINAL name the databases

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# estimates from the requirements (Size), ceilings from each level's limits
set levels [list \
  slice $::env(SLICE_FINAL) signoff/epm_slice.limits.toml 26000 \
  top $::env(TOP_FINAL) signoff/epm_top.limits.toml 16000]

set counts {}
foreach {level path limits estimate} $levels {
  set ceiling ""
  set channel [open $limits]
  foreach line [split [read $channel] \n] {
    if {[string match {\[*} [string trim $line]]} {
      break
    }
    regexp {^\s*cells\s*=\s*(\d+)\s*(#.*)?$} $line -> ceiling
  }
  close $channel
  if {$ceiling eq ""} {
    fail "$level cells: no cells setting in $limits"
  }

  if {![file exists $path]} {
    fail "$level cells: no database $path"
    continue
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set block [[$database getChip] getBlock]

  # The count is signoff's placed_cells: no fill, decap, taps or macros.
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
    }
  }
  odb::dbDatabase_destroy $database

  if {$cells == 0} {
    fail "$level cells: no standard cells in $path"
    continue
  }
  dict set counts $level $cells
  puts [format "%s cells %d placed, %.2f times the estimate of %d, ceiling %s" $level $cells [expr {double($cells) / $estimate}] $estimate $ceiling]
  if {$ceiling ne "" && $cells > $ceiling} {
    fail "$level cells: $cells placed cells are over the ceiling of $ceiling in $limits"
  }
}

if {[dict size $counts] == 2} {
  set all [expr {8 * [dict get $counts slice] + [dict get $counts top]}]
  puts [format "all cells %d (eight slices and the top), %.2f times the estimate of 224000" $all [expr {$all / 224000.0}]]
}

if {$failures} {
  exit 1
}
puts "cells check: pass"
