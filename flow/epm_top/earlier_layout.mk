# Stages of earlier top layouts, kept as those layouts ran them and read by no build or CI: make
# includes this file nowhere. Rules of the same name as the current flow's stand for the layout
# that ran them.
#
# 1. The layout of the current RTL by flow f6ef1c2 (run record "AHB crossing at a core reset").
# After the first route stage it took four route sessions: the second route stage (8_detail_route:
# the timing ECO on the first stage's database and the INCR pass alone), the ECO stage of that flow
# (8_eco: clock balance, the timing ECO with the port hold margin, the INCR pass and up to six
# repair passes), the route fix stage (8_fix: the timing ECO again with the setup margin on the
# port paths and the hook for nets without guides) and the open-net route stage (8_open: a global
# route of the nets still without wires, then a route session). The current ECO stage takes the
# same steps on the first stage's database in one route session. These rules ran as part of
# flow/epm_top/top.mk at commit d795d79, with the scripts of that commit; to run them, check out
# commit d795d79.

# The second stage is the timing ECO on the first stage's database: it repairs timing on the
# extracted wires, routes the nets that the repair touched and the nets whose pins stopped the
# router (drt_no_access.txt), and then repairs violations to the end (flow/epm_top/eco.tcl).
$(TOP)/8_detail_route.inputs: $(TOP)/8_detail_route_first.odb $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/eco.tcl flow/epm_top/drt_steps.tcl flow/epm_top/route_steps.tcl flow/epm_top/net_names.tcl flow/epm_top/drt_no_access.txt constraints/epm_top.sdc
# On the top each pass of a route on a database with wires takes 45 to 50 minutes with 14
# threads, so in this build the stage runs only the INCR pass (row 0 of drt_steps.tcl), which
# routes the repaired nets, and leaves the repair passes to a later stage.
$(TOP)/8_detail_route.odb: $(TOP)/8_detail_route.inputs
	rm -f $(TOP)/8_detail_route_unrouted.odb
	ECO_IN=$(TOP)/8_detail_route_first.odb ECO_OUT=$(TOP)/8_detail_route.odb ECO_REROUTE=flow/epm_top/drt_no_access.txt \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/eco.tcl > $(TOP)/8_detail_route_eco.log
	@grep -E '^(eco|(SS|FF) (max|min))' $(TOP)/8_detail_route_eco.log
	ROUTE_STEM=$(TOP)/8_detail_route ROUTE_FIRST=0 ROUTE_LAST=0 \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/route_steps.tcl > $(TOP)/8_detail_route.log
	@grep -E '^route pass' $(TOP)/8_detail_route.log

# Clock balance and timing ECO on the routed top, then its route. The balance
# (flow/epm_top/eco_balance.tcl) measures each slice's registers against the strip's on the
# second stage's extracted wires, with the slice's mean insertion (flow/epm_top/slice_insertion.tcl),
# and adds delay buffers; the ECO (flow/epm_top/eco.tcl) repairs timing on the balanced database,
# an empty list in ECO_REROUTE making it route the balance's nets even with nothing to repair.
# The ECO runs with a hold margin on the paths from the input ports into the slices
# (flow/epm_top/eco_port_hold.sdc, read by flow/epm_top/eco_port_hold.tcl), which flat timing needs
# where the views' timing does not: a port's budget counts from the mean clock arrival at the
# registers, which in flat timing takes in every slice register, and such paths read 17 to 21 ps
# less hold flat (run record "Port hold stage"). The layout of the RTL before the AHB crossing's
# mend took that margin in a stage of its own after a last route ECO (flow/epm_top/earlier_layout.mk);
# here the ECO stage takes it, which saves a route session.
# The route runs in a session of its own: a router that starts on a database with wires knows no
# violation until a pass that visits the whole die has run (its repair passes skip every window
# without one, and a first trial of repair passes alone ended at once with none counted), so
# the INCR pass that routes the new nets comes first, then up to six repair passes, the router's
# passes 3 to 8 (rows 1 to 6 of flow/epm_top/drt_steps.tcl), ending early once no violation is left.
$(TOP)/8_eco.inputs: $(TOP)/8_detail_route.odb $(SLICE)/9_final.v $(SLICE)/9_final.spef $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/clock_balance.tcl flow/epm_top/eco_balance.tcl flow/epm_top/slice_insertion.tcl flow/epm_top/eco.tcl flow/epm_top/eco_port_hold.tcl flow/epm_top/eco_port_hold.sdc flow/epm_top/drt_steps.tcl flow/epm_top/route_steps.tcl flow/epm_top/net_names.tcl constraints/epm_top.sdc
$(TOP)/8_eco.odb: $(TOP)/8_eco.inputs
	BALANCE_IN=$(TOP)/8_detail_route.odb BALANCE_OUT=$(TOP)/8_eco_balanced.odb \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/eco_balance.tcl > $(TOP)/8_eco_balance.log
	@grep -E '^(balance|clock (SS|FF))' $(TOP)/8_eco_balance.log | tail -20
	rm -f $(TOP)/8_eco_unrouted.odb
	ECO_IN=$(TOP)/8_eco_balanced.odb ECO_OUT=$(TOP)/8_eco.odb ECO_REROUTE=/dev/null ECO_SDC=flow/epm_top/eco_port_hold.sdc \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/eco_port_hold.tcl > $(TOP)/8_eco.log
	@grep -E '^(eco|(SS|FF) (max|min))' $(TOP)/8_eco.log
	ROUTE_STEM=$(TOP)/8_eco ROUTE_FIRST=0 ROUTE_LAST=6 \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/route_steps.tcl > $(TOP)/8_eco_route.log
	@grep -E '^route pass' $(TOP)/8_eco_route.log

# The route fix stage, on the ECO stage's routed database: the timing ECO again, with every net of
# two or more pins that has neither a wire nor global-route guides put on the global router's
# list of changed nets (flow/epm_top/eco_open_nets.tcl) and with setup and hold margins on the
# paths from the input ports into the slices (flow/epm_top/eco_port_margin.sdc), which flat
# timing needs where the views' timing does not, then one route session, the INCR pass and
# up to six repair passes. The router routes only nets with guides and counts no violation for one
# without, and the ECO stage of the current layout left five such nets (run record "AHB crossing
# at a core reset"); on this layout the stage's own ECO added 74 hold buffers, and its incremental
# global route gave guides to 56 of their nets, so the open-net route stage follows. The earlier
# layout's stage of the same name is in flow/epm_top/earlier_layout.mk.
$(TOP)/8_fix.inputs: $(TOP)/8_eco.odb $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/eco.tcl flow/epm_top/eco_port_hold.tcl flow/epm_top/eco_port_hold.sdc flow/epm_top/eco_port_margin.sdc flow/epm_top/eco_open_nets.tcl flow/epm_top/drt_steps.tcl flow/epm_top/route_steps.tcl flow/epm_top/net_names.tcl constraints/epm_top.sdc
$(TOP)/8_fix.odb: $(TOP)/8_fix.inputs
	rm -f $(TOP)/8_fix_unrouted.odb
	ECO_IN=$(TOP)/8_eco.odb ECO_OUT=$(TOP)/8_fix.odb ECO_REROUTE=/dev/null ECO_SDC=flow/epm_top/eco_port_margin.sdc \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/eco_open_nets.tcl > $(TOP)/8_fix_eco.log
	@grep -E '^(eco|(SS|FF) (max|min))' $(TOP)/8_fix_eco.log
	ROUTE_STEM=$(TOP)/8_fix ROUTE_FIRST=0 ROUTE_LAST=6 \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/route_steps.tcl > $(TOP)/8_fix_route.log
	@grep -E '^route pass' $(TOP)/8_fix_route.log

# The open-net route stage, on the route fix stage's routed database: a global route of the nets
# that have no wire, with no timing repair, and a stop unless each of them then has guides
# (flow/epm_top/route_open_nets.tcl), then one route session, the INCR pass and up to six repair
# passes. The route fix stage's incremental global route left 18 of the 74 nets of its new hold
# buffers without guides (run record "AHB crossing at a core reset").
$(TOP)/8_open.inputs: $(TOP)/8_fix.odb $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/route_open_nets.tcl flow/epm_top/drt_steps.tcl flow/epm_top/route_steps.tcl constraints/epm_top.sdc
$(TOP)/8_open.odb: $(TOP)/8_open.inputs
	rm -f $(TOP)/8_open_unrouted.odb
	OPEN_IN=$(TOP)/8_fix.odb OPEN_STEM=$(TOP)/8_open $(TOP_ROUTE_OPENROAD) flow/epm_top/route_open_nets.tcl > $(TOP)/8_open_global.log
	@grep -E '^open' $(TOP)/8_open_global.log
	ROUTE_STEM=$(TOP)/8_open ROUTE_FIRST=0 ROUTE_LAST=6 \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/route_steps.tcl > $(TOP)/8_open_route.log
	@grep -E '^route pass' $(TOP)/8_open_route.log


# 2. The layout of the RTL before the AHB crossing's mend (commit 4aeadc2).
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

