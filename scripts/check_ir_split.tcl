# Static IR drop of the slice and the top added per rail, from signoff's report.json of each level
# SLICE_SIGNOFF and TOP_SIGNOFF name the output folders of the two signoff runs.
package require json

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# Each level's ir check holds it to its own share (limit ir_drop_pct), and signoff does not
# add the levels up. So we check that the bars it applied are the plan's split of 0.5% and
# 1.5% and that the two drops on each rail stay within 2%.
set rails {VDD VSS}
set total_limit 2.0
set levels [list slice epm_slice 0.5 $::env(SLICE_SIGNOFF) top epm_top 1.5 $::env(TOP_SIGNOFF)]

set drops {}
foreach {level design share folder} $levels {
  set path $folder/report.json
  if {![file exists $path]} {
    fail "$level IR: no report $path"
    continue
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[catch {json::json2dict $text} report]} {
    fail "$level IR: $path is not JSON"
    continue
  }
  if {![dict exists $report name] || [dict get $report name] ne $design} {
    fail "$level IR: $path is not a report of $design"
    continue
  }
  if {![dict exists $report checks ir items]} {
    fail "$level IR: no ir section in $path"
    continue
  }
  set items [dict get $report checks ir items]

  # each rail's item, as "0.30814 % (at most 0.5), 0.193 mV at ..."
  set worst ""
  foreach rail $rails {
    set found ""
    foreach item $items {
      if {[dict get $item name] eq "drop/$rail"} {
        set found $item
      }
    }
    if {$found eq ""} {
      set reason [lmap item $items { string cat [dict get $item name] ": " [dict get $item text] }]
      fail "$level IR: no drop/$rail figure in $path[expr {[llength $reason] ? " ([lindex $reason 0])" : ""}]"
      continue
    }
    set item_text [dict get $found text]
    if {[dict get $found status] ni {pass fail} || ![regexp {^([-+0-9.eE]+) % \(at most ([0-9.eE+-]+)\)} $item_text -> value bar]
        || ![string is double -strict $value] || ![string is double -strict $bar]} {
      fail "$level IR: drop/$rail was not read from \"$item_text\""
      continue
    }
    if {abs($bar - $share) > 1e-9} {
      fail "$level IR: signoff held drop/$rail to $bar%, not to the $level's share of $share%"
    }
    dict set drops $level $rail $value
    puts [format "%s %s drop %.3f%% (share %.1f%%, signoff %s)" $level $rail $value $share [dict get $found status]]
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }

  # The items round to five digits, so the figure is compared within that.
  if {![dict exists $report checks ir figures ir_drop_pct value]} {
    fail "$level IR: no ir_drop_pct figure in $path"
  } elseif {$worst ne "" && abs([dict get $report checks ir figures ir_drop_pct value] - $worst) > 1e-4 * $worst} {
    fail "$level IR: ir_drop_pct [dict get $report checks ir figures ir_drop_pct value] is not the worse rail's $worst in $path"
  }
}

# both levels on each rail
foreach rail $rails {
  if {![dict exists $drops slice $rail] || ![dict exists $drops top $rail]} {
    fail "IR: the $rail drop of both levels is not known"
    continue
  }
  set total [expr {[dict get $drops slice $rail] + [dict get $drops top $rail]}]
  puts [format "slice and top %s drop %.3f%% (limit %.1f%%)" $rail $total $total_limit]
  if {$total > $total_limit} {
    fail [format "IR: slice and top %s drop %.3f%% is over %.1f%%" $rail $total $total_limit]
  }
}

if {$failures} {
  exit 1
}
puts "IR split check: pass"
