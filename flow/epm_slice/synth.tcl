yosys -import
source flow/lib/platform.tcl

# kit cells named in the RTL
foreach file [dict get $cell_liberty SS] {
  read_liberty -lib $file
}
foreach file $macro_liberty {
  read_liberty -lib $file
}

read_slang -I rtl --top epm_slice {*}$::env(RTL_FILES)
hierarchy -check -top epm_slice

# Register arrays become flops before the generic passes, which would merge their words
# into wide registers under other names. Named per word, as the RTL has them, they pair
# one to one in the equivalence checks.
yosys proc
memory_collect
memory_map
opt_clean

# generic synthesis, flat, without the kit's adder map
synth -top epm_slice -flatten -noabc
opt_clean -purge

# register names kept for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops to DFFHQNx*, which have scan twins
set seq_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflibmap -liberty $seq_liberty -dont_use DFFHQx4*

# logic at the slow corner, every flavour offered
set constraints build/epm_slice/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel
set abc_options {}
foreach file [dict get $cell_liberty SS] {
  lappend abc_options -liberty $file
}
foreach pattern $dont_use {
  lappend abc_options -dont_use $pattern
}
abc -D 1000 -constr $constraints {*}$abc_options

# ties and assigns
setundef -zero
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge
insbuf -buf $buffer_cell A Y
check

set area_options {}
foreach file [dict get $cell_liberty SS] {
  lappend area_options -liberty $file
}
tee -o build/epm_slice/1_synth_cells.txt stat {*}$area_options
write_verilog -noattr -noexpr -nohex -nodec build/epm_slice/1_synth.v
