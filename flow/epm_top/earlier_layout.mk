# Stages of the top's layout of the RTL before the AHB crossing's mend (commit 4aeadc2), kept as
# that layout ran them and read by no build or CI: make includes this file nowhere. They ran as
# part of flow/epm_top/top.mk at commit 93ed01a, whose final database the whole sign-off run of
# run record "Port hold stage" judged: the last route ECO (8_fix) rerouted the nets of the two
# violations that the ECO stage's route left on that layout (flow/epm_top/eco_fix_pins.txt names
# pins of that build only), and the port hold stage (8_hold) took the hold margin on the paths
# from the input ports into the slices. The current flow takes that margin in the ECO stage
# (8_eco) and builds its final database from there. To run these, check out commit 93ed01a.

# The last route ECO, on the ECO stage's routed database: the timing ECO again, with the nets of
# the pins in flow/epm_top/eco_fix_pins.txt (the violations that the ECO stage's route left)
# losing their wires, then one session of the INCR pass and up to three repair passes. The pins
# are named as this flow's build names them (run record "Clock balance on the routed top"); a
# build whose route leaves other violations stops here on a pin that it does not hold.
$(TOP)/8_fix.inputs: $(TOP)/8_eco.odb $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/eco.tcl flow/epm_top/drt_steps.tcl flow/epm_top/route_steps.tcl flow/epm_top/net_names.tcl flow/epm_top/eco_fix_pins.txt constraints/epm_top.sdc
$(TOP)/8_fix.odb: $(TOP)/8_fix.inputs
	rm -f $(TOP)/8_fix_unrouted.odb
	ECO_IN=$(TOP)/8_eco.odb ECO_OUT=$(TOP)/8_fix.odb ECO_REROUTE=flow/epm_top/eco_fix_pins.txt \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/eco.tcl > $(TOP)/8_fix_eco.log
	@grep -E '^(eco|(SS|FF) (max|min))' $(TOP)/8_fix_eco.log
	ROUTE_STEM=$(TOP)/8_fix ROUTE_FIRST=0 ROUTE_LAST=3 \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/route_steps.tcl > $(TOP)/8_fix_route.log
	@grep -E '^route pass' $(TOP)/8_fix_route.log

# The port hold stage, on the last route ECO's database: the timing ECO with a hold margin on the
# paths from the input ports into the slices (flow/epm_top/eco_port_hold.sdc, read by
# flow/epm_top/eco_port_hold.tcl), which flat timing needs where the views' timing does not: a
# port's budget counts from the mean clock arrival at the registers, which in flat timing takes in
# every slice register, and such paths read 17 to 21 ps less hold flat (run record
# "Port hold stage"). Then one route session: the INCR pass and up to six repair passes. The ECO
# runs with 6 threads, as it did for the database that was signed off.
HOLD_ECO_OPENROAD := openroad -no_init -no_splash -threads 6 -exit
$(TOP)/8_hold.inputs: $(TOP)/8_fix.odb $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/eco.tcl flow/epm_top/eco_port_hold.tcl flow/epm_top/eco_port_hold.sdc flow/epm_top/drt_steps.tcl flow/epm_top/route_steps.tcl flow/epm_top/net_names.tcl constraints/epm_top.sdc
$(TOP)/8_hold.odb: $(TOP)/8_hold.inputs
	rm -f $(TOP)/8_hold_unrouted.odb
	ECO_IN=$(TOP)/8_fix.odb ECO_OUT=$(TOP)/8_hold.odb ECO_REROUTE=/dev/null ECO_SDC=flow/epm_top/eco_port_hold.sdc \
	  $(HOLD_ECO_OPENROAD) flow/epm_top/eco_port_hold.tcl > $(TOP)/8_hold_eco.log
	@grep -E '^(eco|(SS|FF) (max|min))' $(TOP)/8_hold_eco.log
	ROUTE_STEM=$(TOP)/8_hold ROUTE_FIRST=0 ROUTE_LAST=6 \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/route_steps.tcl > $(TOP)/8_hold_route.log
	@grep -E '^route pass' $(TOP)/8_hold_route.log

