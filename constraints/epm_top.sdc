# epm_top constraints in ps and fF, for the mode in SIGNOFF_MODE (the flow's own mode by default)

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift capture}} {
  error "epm_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period 1000
  set fabric_period 4000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 100 [get_clocks fabric_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk fabric_clk}]

# test mode and shift enable
switch $mode {
  func {
    # functional mode holds both test inputs low
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # shift mode: resets bypassed, clock gates open, chains shifting
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # capture mode: resets bypassed, clock gates open, functional paths at speed
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  flow {
    # The flow leaves both test inputs free, so that repair buffers their nets and the chains get
    # hold repair. Every sign-off mode holds them constant, so their own paths are left untimed
    # here rather than repaired for hold on 7,400 scan enables.
    set_false_path -from [get_ports {scan_mode scan_en}]
  }
}

# drivers and loads
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# scan shift times every port at 40% of the shift period
proc port_budget {functional_ps period} {
  if {$::mode eq "shift"} {
    return [expr {0.4 * $period}]
  }
  return $functional_ps
}

# ingress pipes
set ingress_inputs [get_ports {ig_valid* ig_tag* ig_port* ig_grp* ig_ecid*}]
set ingress_outputs [get_ports ig_res_*]
set_input_delay {*}$core_outside -max [port_budget 400 $core_period] $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max [port_budget 450 $core_period] $ingress_outputs
set_output_delay {*}$core_outside -min 0 $ingress_outputs

# egress pipes
set egress_inputs [get_ports {eg_valid* eg_vp* eg_src_ecid* eg_pcp* eg_dei*}]
set egress_outputs [get_ports eg_res_*]
set_input_delay {*}$core_outside -max [port_budget 400 $core_period] $egress_inputs
set_input_delay {*}$core_outside -min 0 $egress_inputs
set_output_delay {*}$core_outside -max [port_budget 500 $core_period] $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* ahb_irq}]
set_input_delay {*}$fabric_outside -max [port_budget 1800 $fabric_period] $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max [port_budget 2000 $fabric_period] $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# scan enable and test mode reach both domains
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_input_delay {*}$fabric_outside -max [expr {0.4 * $fabric_period}] -add_delay $test_inputs
set_input_delay {*}$fabric_outside -min 0 -add_delay $test_inputs

# scan chains, the fabric chain after the top's twenty core chains
set fabric_chain 20
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < [llength [get_ports scan_in*]]} {incr chain} {
  if {$chain != $fabric_chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
  }
}
set fabric_scan_input [get_ports "scan_in\[$fabric_chain\]"]
set fabric_scan_output [get_ports "scan_out\[$fabric_chain\]"]
set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.4 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$fabric_outside -max [expr {0.4 * $fabric_period}] $fabric_scan_input
set_input_delay {*}$fabric_outside -min 0 $fabric_scan_input
set_output_delay {*}$fabric_outside -max [expr {0.4 * $fabric_period}] $fabric_scan_output
set_output_delay {*}$fabric_outside -min 0 $fabric_scan_output

# resets
# Both resets are asynchronous at the ports in functional mode. Their assertion clears the
# synchronizers at once and their release is retimed in each domain, so only a bound on the wire
# to the synchronizers and reset bypass is kept, and no hold check.
# With scan_mode high, each reset goes around its synchronizer: core_rst_n to the strip's core
# registers and to every slice's core_rst_n pin, fabric_rst_n to the AHB slave's registers, where
# each is a synchronous reset that feeds the registers' D logic like a data input. In shift the
# tester drives each against its own clock like the other test inputs, so there each is a clocked
# input at 40% of the period with its hold check; the slice's constraints count on that for
# core_rst_n, giving its core_rst_n pin the minimum of their port table (0 in shift), which the
# slice's timing views turn into the hold requirement checked here. During at-speed capture the
# tester holds both high, since a reset pulse between capture edges is no part of the test
# protocol (specification, section "Reset and test").
# The flow's mode gives core_rst_n the shift mode's hold check alone, so that hold repair reaches
# the slice pins. It times no setup from it: with a late arrival at the mean clock the repeated wire
# to the far slices reads 740 ps short at 1 ns, a case that no sign-off mode has (shift runs at
# 10 ns, capture holds the input), and the timer set the same reference on a late arrival given
# without one; the functional bound covers only the few micrometres from the port to the
# synchronizer. fabric_rst_n, whose registers sit in the strip, gets the shift mode's clocked input
# in the flow's mode, at the flow's period.
switch $mode {
  shift - flow {
    set reset_inputs {}
    set_input_delay {*}$fabric_outside -max [expr {0.4 * $fabric_period}] [get_ports fabric_rst_n]
    set_input_delay {*}$fabric_outside -min 0 [get_ports fabric_rst_n]
    if {$mode eq "shift"} {
      set_input_delay {*}$core_outside -max [expr {0.4 * $core_period}] [get_ports core_rst_n]
    }
    set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
  }
  capture {
    set reset_inputs {}
    # both resets held inactive through capture
    set_case_analysis 1 [get_ports {core_rst_n fabric_rst_n}]
  }
  default {
    set reset_inputs [get_ports {core_rst_n fabric_rst_n}]
  }
}
if {[llength $reset_inputs] > 0} {
  set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
  set_false_path -hold -from $reset_inputs
}

# core_clk to fabric_clk
# The acknowledge and the core reset indication enter the fabric domain through two-flop
# synchronizers, and the answer (read data and error) is held from the acknowledge's rise until
# the request falls, through a core reset too, so the fabric side takes it only while it is
# stable; the crossing is bounded to one core period rather than timed as a synchronous path.
set core_registers [all_registers -clock core_clk]
set_max_delay 1000 -ignore_clock_latency -from $core_registers -to [get_clocks fabric_clk]
set_false_path -hold -from $core_registers -to [get_clocks fabric_clk]

# fabric_clk to core_clk
# The request enters the core domain through a two-flop synchronizer, and the address and write
# data are held stable until the acknowledge returns, so the crossing is bounded to one core period.
set fabric_registers [all_registers -clock fabric_clk]
set_max_delay 1000 -ignore_clock_latency -from $fabric_registers -to [get_clocks core_clk]
set_false_path -hold -from $fabric_registers -to [get_clocks core_clk]
