# The top's own clock trunk and balance buffers name each buffer and the net that it drives alike
# (clock_centre, clock_leaf_*, clock_delay_*). Verilog keeps instances and nets in one name space,
# so a netlist written with both is refused by its readers (Icarus: "has already been declared").
# Each such net takes the suffix _net before the final database and netlist are written; its
# wires and pins stay as routed.
proc rename_nets_apart_from_instances {block} {
  set renamed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set new ${name}_net
    if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
      error "cannot rename net $name: $new is taken"
    }
    $net rename $new
    incr renamed
  }
  puts "final: $renamed nets renamed apart from the instances of their names"
}
