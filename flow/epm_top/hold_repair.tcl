# Hold repair on the global route's wires, held fixed while it runs.
# With the parasitics estimated from the global route, the resizer routes every net that it
# touches again and rebuilds the router's whole grid for each hold buffer: on 2,841 endpoints
# hold repair had made no pass after 50 minutes (run top_rebuild), and read back from a file
# the estimate still left the resizer routing again. So the estimate is written out, the
# resizer is put on placement estimates, which it updates without routing, and the global
# route's estimate is read back over them: every net keeps its routed wire, and each hold
# buffer's new or split net is estimated from placement until the stage's incremental route
# and estimate after repair bring routed wires back.
# A net named like an instance (the clock trunk's and the balance's) is renamed first: the
# parasitics reader took its internal nodes for that instance's pins and dropped them
# (STA-1652), which moved the clock and the hold misses.
source flow/epm_top/net_names.tcl
proc repair_hold_on_fixed_wires {margin spef} {
  rename_nets_apart_from_instances [ord::get_db_block]
  file delete {*}[glob -nocomplain [file rootname $spef]*.spef]
  estimate_parasitics -global_routing -spef_file $spef
  set files [lsort [glob -nocomplain [file rootname $spef]*.spef]]
  estimate_parasitics -placement
  puts "hold repair: parasitics written to $files"
  foreach corner {SS FF} {
    set file [lsearch -inline -glob $files *_$corner.spef]
    if {$file eq ""} {
      if {[llength $files] != 1} {
        error "no parasitics for $corner in $files"
      }
      set file [lindex $files 0]
    }
    sta::redirect_string_begin
    read_spef -corner $corner $file
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {[regexp {STA-1652} $messages]} {
      error "the parasitics of $file name pins that do not exist"
    }
  }
  puts "hold repair: on the global route's wires read back"
  report_corners
  repair_timing -hold -hold_margin $margin
}
