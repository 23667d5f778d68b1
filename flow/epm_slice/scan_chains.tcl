# chain count from the package
set channel [open rtl/epm_pkg.sv]
regexp {SLICE_SCAN_CHAINS\s*=\s*(\d+)} [read $channel] -> chains
close $channel

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$length > 400} {
  error "[llength $flops] flops need more than $chains chains of at most 400"
}

# Flops are ordered in a snake over bands of 10 rows, west to east and back,
# and the snake is cut into equal chains.
set ranked {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  set band [expr {$y / 2700}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  lappend ranked [list $band $x $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]

# SDFH has only QN, so every flop inverts the data shifted through it.
set report [open build/epm_slice/scan_chains.txt w]
puts $report "# chain, position, flop; each stage inverts (QN to SI)"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]

  # A chain never ends on a synchronizer's first stage.
  if {[string match *stage1* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set position 0
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $report "$chain $position [$inst getName]"
    incr position
  }

  # scan_out leaves through the buffer that drove it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getMTerm] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  [[$driver getInst] findITerm A] connect $previous
  puts "scan chain $chain: $position flops"
}
close $report
