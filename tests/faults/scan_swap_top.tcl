# Scan inputs of chain 4 position 100 and chain 12 position 200 swapped

read_db build/epm_top/4_place.odb
set block [ord::get_db_block]

set flops {}
set channel [open build/epm_top/scan_chains.txt]
foreach line [split [read $channel] \n] {
  if {[string match #* $line]} {
    continue
  }
  lassign [regexp -all -inline {\S+} $line] chain position name
  dict set flops "$chain $position" $name
}
close $channel

set first [[$block findInst [dict get $flops {4 100}]] findITerm SI]
set second [[$block findInst [dict get $flops {12 200}]] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first connect $second_net
$second connect $first_net

write_db build/checks/scan_swap_top.odb
