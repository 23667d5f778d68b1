# worst slack and TNS in ps, setup at both corners and hold at both
proc report_corners {} {
  foreach corner {SS FF} {
    foreach side {max min} {
      puts [format "%s %s worst slack %.1f tns %.1f" $corner $side \
        [expr {1e12 * [sta::worst_slack_scene $corner $side]}] \
        [expr {1e12 * [sta::total_negative_slack_scene_cmd $corner $side]}]]
    }
  }
}

# standard cells without taps or fill
proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![string match {TAPCELL*} [$master getName]] && ![string match {FILLER*} [$master getName]]} {
      incr cells
    }
  }
  puts "cells without taps or fill: $cells"
}
