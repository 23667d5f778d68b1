# scan twins
# As in the slice, each DFFHQNx* is replaced by the SDFHx* of its drive and flavour under its
# own name, because the kit's scan_replace fails on ASAP7. SI stays open until the chains are
# stitched after placement. scan_en is still the bare port net here, since its buffer comes
# with placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# The reset synchronizers' flops clear asynchronously, and ASAP7 has no scan flop that does,
# so they stay plain and off the chains. Any other plain flop is an error.
set asynchronous 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match DFF* [$master getName]]} {
    continue
  }
  if {[$master findMTerm RESETN] eq "NULL" && [$master findMTerm SETN] eq "NULL"} {
    error "[$inst getName] ([$master getName]) has no scan twin"
  }
  incr asynchronous
}
puts "scan flops: $swapped, plain flops with asynchronous reset: $asynchronous"
