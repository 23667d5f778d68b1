# flat timing of epm_top with every slice copy's own netlist and parasitics, one corner a run

source flow/lib/platform.tcl
set corner $::env(CORNER)
set slice_netlist $::env(SLICE_NETLIST)
set slice_spef $::env(SLICE_SPEF)
set top_netlist $::env(TOP_NETLIST)
set top_spef $::env(TOP_SPEF)
set failures 0
# get_full_name takes one object at a time
proc full_names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}
proc miss {text} {
  global failures
  puts "FAIL $text"
  incr failures
}

# libraries and both netlists
define_corners $corner
foreach file [concat [dict get $cell_liberty $corner] $macro_liberty] {
  read_liberty $file
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design epm_top

# parasitics: the top's, then the slice's under each copy
read_spef $top_spef
set copies [lsort -dictionary [full_names [get_cells -filter "ref_name == epm_slice" *]]]
if {[llength $copies] != 8} {
  miss "[llength $copies] slice copies in the top netlist, not 8"
}
foreach copy $copies {
  read_spef -path $copy $slice_spef
}

# the top's constraints, clocks propagated through both levels
# make flat-timing sets no SIGNOFF_MODE, so the SDC takes its flow mode: the functional clock
# periods, with scan_mode and scan_en left free and untimed from their ports.
set ::clock_tree_built 1
read_sdc constraints/epm_top.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}

# Every net with wires must be annotated; a copy read without parasitics shows here.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
# Two kinds have no wire to annotate: an input port that drives nothing, and a tie cell that abuts
# the one cell it drives (the first routed top: 8 unused AHB inputs and 12 tie cells a slice).
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  miss "no annotation summary in report_parasitic_annotation"
} else {
  set names [lrange [regexp -all -inline -line {^ (\S+)$} $annotation] 0 end]
  set unused 0
  set ties 0
  set missing {}
  foreach {line name} $names {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] == 1 && [llength [get_pins -quiet -of_objects [get_nets -quiet $name]]] == 0} {
      incr unused
    } elseif {[llength $pin] == 1 && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr ties
    } else {
      lappend missing $name
    }
  }
  # The listing holds the partly annotated drivers too, so it can be longer than the count.
  if {$unannotated > 0 && [llength $names] == 0} {
    miss "report_parasitic_annotation counted $unannotated unannotated drivers and listed none"
  } elseif {[llength $missing] > 0} {
    miss "[llength $missing] drivers without parasitics"
    puts [join [lrange $missing 0 20] "\n"]
  } else {
    puts "annotation: every driver with a wire has parasitics ($unused unused inputs and $ties tie cells have no wire)"
  }
}

# slack at this corner, both checks
# The timer's own figures are in seconds.
foreach side {max min} {
  set slack [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  puts [format "%s %s worst slack %.1f ps tns %.1f ps" $corner $side $slack $tns]
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 1
}
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
if {$corner eq "SS" && $setup < 0} {
  miss [format "setup at SS %.1f ps" $setup]
}
if {$hold < 0} {
  miss [format "hold at %s %.1f ps" $corner $hold]
}

# clock arrival: each slice's registers against the strip registers' mean, budget 30 ps
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}
set core_pins [all_registers -clock core_clk -clock_pins]
set core_names [full_names $core_pins]
set strip_pins [lsearch -all -inline -not -glob $core_names u_slice_*]
if {[llength $strip_pins] == 0} {
  miss "no strip registers on core_clk"
} else {
  set strip [mean_arrival [get_pins $strip_pins]]
  puts [format "clock %s strip: %d registers, mean arrival %.1f ps" $corner [llength $strip_pins] $strip]
  foreach copy $copies {
    set pins [lsearch -all -inline -glob $core_names $copy/*]
    if {[llength $pins] == 0} {
      miss "no registers on core_clk in $copy"
      continue
    }
    set arrival [mean_arrival [get_pins $pins]]
    set offset [expr {$arrival - $strip}]
    puts [format "clock %s %s: %d registers, mean arrival %.1f ps, offset %+.1f ps" $corner $copy [llength $pins] $arrival $offset]
    if {abs($offset) > 30} {
      miss [format "clock %s %s offset %+.1f ps is over the 30 ps budget" $corner $copy $offset]
    }
  }
}

if {$failures > 0} {
  puts "check: fail ($failures)"
  exit 1
}
puts "check: pass"
