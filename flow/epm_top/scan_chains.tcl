# chain counts from the package
# The core chains come first at the scan ports, then the fabric chain.
set channel [open rtl/epm_pkg.sv]
set package [read $channel]
close $channel
set domains {}
set first_chain 0
foreach {clock parameter} {core_clk TOP_CORE_SCAN_CHAINS fabric_clk TOP_FABRIC_SCAN_CHAINS} {
  if {![regexp "$parameter\\s*=\\s*(\\d+)" $package -> count]} {
    error "rtl/epm_pkg.sv gives no $parameter"
  }
  dict set domains $clock [list $first_chain $count]
  incr first_chain $count
}

# clock domain of each flop
# A gated clock belongs to the gate's clock, so the walk goes on through clock gates as well
# as buffers and inverters until it reaches a clock port. An inverted clock is an error,
# because its flops would need a lockup latch at the change of edge.
proc clock_port {flop} {
  set iterm [$flop findITerm CLK]
  set inversions 0
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "the clock of [$flop getName] is open"
    }
    foreach bterm [$net getBTerms] {
      if {$inversions % 2} {
        error "[$flop getName] takes [$bterm getName] inverted"
      }
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "the clock of [$flop getName] has no driver on [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set iterm [$inst findITerm A]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set iterm [$inst findITerm A]
      incr inversions
    } else {
      error "the clock of [$flop getName] passes through [$inst getName] ($master)"
    }
  }
}

set flops [dict create]
set domain_of [dict create]
set asynchronous {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    set clock [clock_port $inst]
    dict lappend flops $clock $inst
    dict set domain_of [$inst getName] $clock
  } elseif {[string match DFF* $master]} {
    set clock [clock_port $inst]
    lappend asynchronous [list [$inst getName] $master $clock]
    dict set domain_of [$inst getName] $clock
  }
}
foreach clock [dict keys $flops] {
  if {![dict exists $domains $clock]} {
    error "[llength [dict get $flops $clock]] scan flops run on $clock, which has no chains"
  }
}

# synchronizer first stages
# These are the stage1 flops of the synchronizers, and any other flop whose D cone starts only
# at flops of the other domain. None of them may end a chain. The cone is walked back through
# logic cells to flops, and stops at ports, ties and slices.
set cone_domains [dict create]
proc cone_domains {net} {
  global cone_domains domain_of
  set name [$net getName]
  if {[dict exists $cone_domains $name]} {
    return [dict get $cone_domains $name]
  }
  dict set cone_domains $name {}
  set result {}
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[dict exists $domain_of [$inst getName]]} {
      set result [list [dict get $domain_of [$inst getName]]]
    } elseif {![[$inst getMaster] isBlock]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend result {*}[cone_domains [$iterm getNet]]
        }
      }
    }
  }
  set result [lsort -unique $result]
  dict set cone_domains $name $result
  return $result
}

set first_stages [dict create]
dict for {clock domain_flops} $flops {
  foreach inst $domain_flops {
    set name [$inst getName]
    set sources [cone_domains [[$inst findITerm D] getNet]]
    if {[regexp {\.stage1\M} $name]} {
      dict set first_stages $name "synchronizer, D from [join $sources {, }]"
    } elseif {[llength $sources] && $clock ni $sources} {
      dict set first_stages $name "D from [join $sources {, }]"
    }
  }
}
puts "scan flops in synchronizer first stages: [dict size $first_stages]"
dict for {name reason} $first_stages {
  puts "  $name ($reason)"
}

# SDFH has only QN, so every flop inverts the data shifted through it.
set report [open build/epm_top/scan_chains.txt w]
puts $report "# chain, position, flop; each stage inverts (QN to SI)"
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

dict for {clock range} $domains {
  lassign $range first_chain chains
  if {![dict exists $flops $clock]} {
    error "no scan flops run on $clock for its $chains chains"
  }
  set domain_flops [dict get $flops $clock]
  set total [llength $domain_flops]
  if {$total > 400 * $chains} {
    error "$total flops on $clock need more than $chains chains of at most 400"
  }

  # Flops are ordered in a snake over bands of 10 rows, west to east and back, and the
  # snake is cut into chains whose lengths differ by one at most.
  set ranked {}
  foreach inst $domain_flops {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend ranked [list $band $x $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]

  set shortest [expr {$total / $chains}]
  set longer [expr {$total % $chains}]
  set start 0
  for {set index 0} {$index < $chains} {incr index} {
    set chain [expr {$first_chain + $index}]
    set length [expr {$shortest + ($index < $longer)}]
    set members [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length

    # the last flop that is no first stage takes the end
    set last [expr {$length - 1}]
    while {$last >= 0 && [dict exists $first_stages [[lindex $members $last] getName]]} {
      incr last -1
    }
    if {$last < 0} {
      error "chain $chain holds only first stages"
    }
    set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set position 0
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $report "$chain $position [$inst getName]"
      incr position
    }

    # scan_out
    # Synthesis drove the port low through a buffer from the tie. The buffer now takes the
    # chain's end and moves beside its last flop.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set driver [[$port getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is not driven by a buffer"
    }
    [[$driver getInst] findITerm A] connect $previous
    [$driver getInst] setLocation {*}[[lindex $members end] getLocation]
    puts "scan chain $chain: $position flops on $clock"
  }
  puts "scan flops on $clock: $total in $chains chains of $shortest to [expr {$shortest + ($longer > 0)}]"
}

# flops off the chains
# Flops with an asynchronous clear or set have no scan twin on ASAP7, so they stay plain.
puts $report "# off the chains, asynchronous reset: flop, cell, clock"
foreach entry [lsort -index 0 $asynchronous] {
  puts $report "# [join $entry {, }]"
  puts "scan flops off chain: [join $entry {, }]"
}
close $report
