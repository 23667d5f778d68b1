yosys -import
source flow/lib/platform.tcl

# kit cells and macros named in the RTL
foreach file [concat [dict get $cell_liberty SS] $macro_liberty] {
  read_liberty -lib $file
}

# the slice is hardened, so only its ports are read; assertions are for simulation alone
read_slang --ignore-assertions -I rtl --top epm_top --blackboxed-module epm_slice {*}$::env(RTL_FILES)
hierarchy -check -top epm_top

# Each unit's reset register is equal to the others, and Yosys would merge them back into the one
# net that they split. They are marked to keep before the first merge.
yosys proc
flatten

# register arrays to flops, named per word as in the RTL
memory_collect
memory_map
opt_clean
set reset_copies {w:*_rst_n %ci1 t:$dff %i}
splitcells {*}$reset_copies
setattr -set keep 1 {*}$reset_copies
tee -o build/epm_top/1_synth_reset_copies.txt select -count {*}$reset_copies

# generic synthesis, flat around the slices, without the kit's adder map
synth -top epm_top -flatten -noabc
opt_clean -purge

# register names kept for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops to DFFHQNx*, which have scan twins
set seq_liberty $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
dfflibmap -liberty $seq_liberty -dont_use DFFHQx4*

# logic at the slow corner, every flavour offered
set constraints build/epm_top/abc.constr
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
tee -o build/epm_top/1_synth_cells.txt stat {*}$area_options
write_verilog -noattr -noexpr -nohex -nodec build/epm_top/1_synth.v
