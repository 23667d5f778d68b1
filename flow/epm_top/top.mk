TOP := build/epm_top
VIEWS := build/epm_slice_views
TOP_OPENROAD := openroad -no_init -no_splash -threads 6 -exit
# Detailed routing of the top takes most of its run and runs alone, with 14 of the machine's 15
# threads: its first pass took 27 minutes with 12 against 38 with 10, and the router's memory
# hardly follows the thread count (24 to 26 GB with 12 on a grid of two cuts a layer).
TOP_ROUTE_OPENROAD := openroad -no_init -no_splash -threads 14 -exit

# The slice's preliminary views come from its placed database.
SLICE_DB ?= $(SLICE)/5_detail_place.odb
export SLICE_DB

.PHONY: top-synth top-floorplan top-place top-picture top-clock-plan top-route top-route-picture slice-views early-top

.PRECIOUS: $(TOP)/%.inputs
$(TOP)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PRECIOUS: $(VIEWS)/%.inputs
$(VIEWS)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# slice views: abstract with the M6 reservation open, pin order, and one timing model a corner
slice-views: $(VIEWS)/epm_slice.lef $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_TT.lib $(VIEWS)/epm_slice_FF.lib
$(VIEWS)/abstract.inputs: $(SLICE_DB) flow/lib/platform.tcl flow/epm_top/slice_abstract.tcl
$(VIEWS)/epm_slice_open.lef: $(VIEWS)/epm_slice.lef
$(VIEWS)/epm_slice.lef: $(VIEWS)/abstract.inputs
	$(TOP_OPENROAD) flow/epm_top/slice_abstract.tcl > $(VIEWS)/abstract.log
	@grep -E '^(supply pins|abstract)' $(VIEWS)/abstract.log

$(VIEWS)/timing.inputs: $(SLICE_DB) $(wildcard $(basename $(SLICE_DB)).spef) $(LIBRARY) flow/epm_top/slice_timing_model.tcl flow/epm_top/slice_views.sdc
$(VIEWS)/epm_slice_%.lib: $(VIEWS)/timing.inputs
	CORNER=$* $(TOP_OPENROAD) flow/epm_top/slice_timing_model.tcl > $(VIEWS)/timing_$*.log

# top: synthesis around the slices
top-synth: $(TOP)/1_synth.v
$(TOP)/1_synth.inputs: $(RTL_FILES) flow/lib/platform.tcl flow/epm_top/synth.tcl
$(TOP)/1_synth.v: $(TOP)/1_synth.inputs
	$(YOSYS) $(TOP)/1_synth.log -c flow/epm_top/synth.tcl
	@grep -E '^ +[0-9]+ .* cells$$' $(TOP)/1_synth_cells.txt

# top: floorplan and power grid
top-floorplan: $(TOP)/3_power_grid.odb
$(TOP)/2_floorplan.inputs: $(TOP)/1_synth.v $(VIEWS)/epm_slice.lef $(VIEWS)/epm_slice_SS.lib $(LIBRARY) flow/epm_top/floorplan.tcl flow/epm_top/scan_swap.tcl
$(TOP)/2_floorplan.odb: $(TOP)/2_floorplan.inputs
	$(TOP_OPENROAD) flow/epm_top/floorplan.tcl > $(TOP)/2_floorplan.log
	@grep -E '^die' $(TOP)/2_floorplan.log

$(TOP)/3_power_grid.inputs: $(TOP)/2_floorplan.odb flow/lib/platform.tcl flow/epm_top/power_grid.tcl
$(TOP)/3_power_grid.odb: $(TOP)/3_power_grid.inputs
	$(TOP_OPENROAD) flow/epm_top/power_grid.tcl > $(TOP)/3_power_grid.log

# top: placement of the strip, port buffers and repeaters
top-place: $(TOP)/4_place.odb top-picture
$(TOP)/4_place.inputs: $(TOP)/3_power_grid.odb $(VIEWS)/epm_slice_SS.lib $(LIBRARY) flow/epm_top/place.tcl flow/epm_top/scan_chains.tcl constraints/epm_top.sdc rtl/epm_pkg.sv
$(TOP)/4_place.odb: $(TOP)/4_place.inputs
	$(TOP_OPENROAD) flow/epm_top/place.tcl > $(TOP)/4_place.log
	@grep -E '^(scan flops|repeaters|worst slack|tns|top cells)' $(TOP)/4_place.log

top-picture: $(TOP)/4_place.png
$(TOP)/4_place.png: $(TOP)/4_place.odb flow/epm_top/picture.py
	klayout -zz -rd stage_name=4_place -r flow/epm_top/picture.py

# top: core_clk trunk for the clock stage
top-clock-plan: $(TOP)/5_clock_trunk.odb
$(TOP)/5_clock_trunk.inputs: $(TOP)/4_place.odb $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_top/clock_trunk.tcl constraints/epm_top.sdc
$(TOP)/5_clock_trunk.odb: $(TOP)/5_clock_trunk.inputs
	$(TOP_OPENROAD) flow/epm_top/clock_trunk.tcl > $(TOP)/5_clock_trunk.log
	@grep -E '^(trunk|sink)' $(TOP)/5_clock_trunk.log

early: early-top
early-top: $(TOP)/4_place.odb slice-views
	signoff run signoff/epm_top.toml --early $<

# top: the strip's trees, balance against the slices, and repair
top-route: $(TOP)/9_final.gds top-route-picture
$(TOP)/6_clock_tree.inputs: $(TOP)/5_clock_trunk.odb $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/clock_tree.tcl flow/epm_top/clock_balance.tcl constraints/epm_top.sdc
$(TOP)/6_clock_tree.odb: $(TOP)/6_clock_tree.inputs
	$(TOP_OPENROAD) flow/epm_top/clock_tree.tcl > $(TOP)/6_clock_tree.log
	@grep -E '^((SS|FF) (max|min)|balance|clock (SS|FF))' $(TOP)/6_clock_tree.log | tail -20

# top: routing, the clock balanced on routed wires first
$(TOP)/7_route_balance.inputs: $(TOP)/6_clock_tree.odb $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/route_balance.tcl flow/epm_top/clock_balance.tcl constraints/epm_top.sdc
$(TOP)/7_route_balance.odb: $(TOP)/7_route_balance.inputs
	$(TOP_OPENROAD) flow/epm_top/route_balance.tcl > $(TOP)/7_route_balance.log
	@grep -E '^(balance|clock (SS|FF))' $(TOP)/7_route_balance.log | tail -17

$(TOP)/7_route_repair.inputs: $(TOP)/7_route_balance.odb $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/route_repair.tcl flow/epm_top/clock_balance.tcl flow/epm_top/hold_repair.tcl flow/epm_top/net_names.tcl constraints/epm_top.sdc
$(TOP)/7_route_repair.odb: $(TOP)/7_route_repair.inputs
	$(TOP_OPENROAD) flow/epm_top/route_repair.tcl > $(TOP)/7_route_repair.log
	@grep -E '^((SS|FF) (max|min)|balance)' $(TOP)/7_route_repair.log

$(TOP)/7_global_route.inputs: $(TOP)/7_route_repair.odb $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/global_route.tcl flow/epm_top/clock_balance.tcl flow/epm_top/hold_repair.tcl flow/epm_top/net_names.tcl constraints/epm_top.sdc
$(TOP)/7_global_route.odb: $(TOP)/7_global_route.inputs
	$(TOP_OPENROAD) flow/epm_top/global_route.tcl > $(TOP)/7_global_route.log
	@grep -E '^((SS|FF) (max|min)|Total )' $(TOP)/7_global_route.log

# detailed route in two stages, each with its own database (flow/epm_top/detail_route.tcl)
$(TOP)/8_detail_route_first.inputs: $(TOP)/7_global_route.odb flow/epm_top/detail_route.tcl
$(TOP)/8_detail_route_first.odb: $(TOP)/8_detail_route_first.inputs
	DRT_STAGE=first $(TOP_ROUTE_OPENROAD) flow/epm_top/detail_route.tcl > $(TOP)/8_detail_route_first.log
	@grep -E 'violations|^Total wire length' $(TOP)/8_detail_route_first.log | tail -3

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

# The timing ECO alone on the second stage's database, for trials.
.PHONY: top-eco
top-eco: $(TOP)/8_detail_route.odb
	rm -f $(TOP)/8_eco_trial_unrouted.odb
	ECO_OUT=$(TOP)/8_eco_trial.odb $(TOP_ROUTE_OPENROAD) flow/epm_top/eco.tcl > $(TOP)/8_eco_trial.log
	@grep -E '^(eco|(SS|FF) (max|min))' $(TOP)/8_eco_trial.log

# top: fill, final database, netlist, parasitics and GDS with the routed slice inside
$(TOP)/9_final.inputs: $(TOP)/8_open.odb $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/final.tcl flow/epm_top/check_routed.tcl flow/epm_top/net_names.tcl constraints/epm_top.sdc
$(TOP)/9_final.odb: $(TOP)/9_final.inputs
	$(TOP_OPENROAD) flow/epm_top/final.tcl > $(TOP)/9_final.log
	@grep -E '^((SS|FF) (max|min)|cells)' $(TOP)/9_final.log

$(TOP)/9_final.gds: $(TOP)/9_final.odb $(SLICE)/9_final.gds flow/epm_top/stream.py
	klayout -zz -r flow/epm_top/stream.py > $(TOP)/9_stream.log

top-route-picture: $(TOP)/9_final.png
$(TOP)/9_final.png: $(TOP)/9_final.odb flow/epm_top/picture.py
	klayout -zz -rd stage_name=9_final -r flow/epm_top/picture.py
