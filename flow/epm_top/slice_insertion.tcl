# Mean clock insertion of the routed slice at one corner: the mean arrival at its core_clk
# registers' clock pins, less the arrival at its core_clk pin, on its own netlist and extracted
# wires. The flat timing check (scripts/flat_timing.tcl) judges each slice copy by the mean of its
# registers' arrivals, while the slice's timing view gives only the latest register's
# (max_clock_tree_path), about 50 ps later at SS and 35 at FF; the clock balance on the routed
# top's extracted wires (flow/epm_top/eco_balance.tcl) takes this mean.
# The pin is driven as at the top, where the last delay buffer of the balance, a BUFx2, drives it.
source flow/lib/platform.tcl
set corner $::env(CORNER)
define_corners $corner
foreach file [concat [dict get $cell_liberty $corner] $macro_liberty] {
  read_liberty $file
}
read_verilog $::env(SLICE_NETLIST)
link_design epm_slice
read_spef $::env(SLICE_SPEF)
create_clock -name core_clk -period 1000 [get_ports core_clk]
if {[info exists ::env(PIN_SLEW)]} { set_input_transition $::env(PIN_SLEW) [get_ports core_clk] }
set_propagated_clock [all_clocks]

proc arrival {object} {
  expr {([get_property $object arrival_max_rise] + [get_property $object arrival_min_rise]) / 2}
}
set pins [all_registers -clock core_clk -clock_pins]
if {[llength $pins] == 0} {
  error "no registers on core_clk"
}
# the arrival at the pin itself, the driving cell's delay
sta::redirect_string_begin
report_arrival core_clk
set text [sta::redirect_string_end]
if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
  error "no core_clk arrival at the core_clk pin"
}
set port_arrival [expr {($early + $late) / 2}]
set sum 0.0
foreach pin $pins {
  set sum [expr {$sum + [arrival $pin]}]
}
set mean [expr {$sum / [llength $pins] - $port_arrival}]
puts [format "insertion %s %.1f ps mean over %d registers (pin %.1f ps)" $corner $mean [llength $pins] $port_arrival]
