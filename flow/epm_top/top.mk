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

# detailed route: the first stage from the global route (flow/epm_top/detail_route.tcl), then the
# ECO stage on its database
$(TOP)/8_detail_route_first.inputs: $(TOP)/7_global_route.odb flow/epm_top/detail_route.tcl
$(TOP)/8_detail_route_first.odb: $(TOP)/8_detail_route_first.inputs
	DRT_STAGE=first $(TOP_ROUTE_OPENROAD) flow/epm_top/detail_route.tcl > $(TOP)/8_detail_route_first.log
	@grep -E 'violations|^Total wire length' $(TOP)/8_detail_route_first.log | tail -3

# The ECO stage, on the first stage's routed database, then one route session.
# 1. Clock balance (flow/epm_top/eco_balance.tcl): each slice's registers are measured against the
#    strip's on the extracted wires, with the slice's mean insertion
#    (flow/epm_top/slice_insertion.tcl), and delay buffers are added.
# 2. Timing ECO on the balanced database (flow/epm_top/eco.tcl, run through
#    flow/epm_top/eco_open_nets.tcl and flow/epm_top/eco_port_hold.tcl): setup and hold repair on the
#    extracted wires with setup and hold margins on the paths from the input ports into the slices
#    (flow/epm_top/eco_port_margin.sdc), which flat timing needs where the slices' views do not;
#    the nets of the pins in flow/epm_top/drt_no_access.txt, which stopped the router in a route
#    on a routed database, lose their wires too; each net that has neither wire nor guides just
#    before the incremental global route ends is put on its list.
# 3. Guide check (flow/epm_top/route_open_nets.tcl): the router routes only nets with guides and
#    counts no violation for one without, so any net still without wire or guides gets a global
#    route here, and the stage stops unless each such net then has guides.
# 4. One route session (flow/epm_top/route_steps.tcl, through flow/epm_top/route_session.sh, which
#    starts it again where the router stops at its start on a pin without an access point): a router that starts on a database with
#    wires knows no violation until a pass that visits the whole die has run, so the INCR pass
#    comes first, which routes the new nets and counts the first stage's violations, then up to
#    twelve repair passes, the router's passes 3 to 14 (rows 1 to 12 of
#    flow/epm_top/drt_steps.tcl), ending early once no violation is left.
# The layout of flow f6ef1c2 took four route sessions after the first stage for the same steps
# (flow/epm_top/earlier_layout.mk).
$(TOP)/8_eco.inputs: $(TOP)/8_detail_route_first.odb $(SLICE)/9_final.v $(SLICE)/9_final.spef $(VIEWS)/epm_slice_open.lef $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/route_open.tcl flow/epm_top/clock_balance.tcl flow/epm_top/eco_balance.tcl flow/epm_top/slice_insertion.tcl flow/epm_top/eco.tcl flow/epm_top/eco_port_hold.tcl flow/epm_top/eco_port_hold.sdc flow/epm_top/eco_port_margin.sdc flow/epm_top/eco_open_nets.tcl flow/epm_top/route_open_nets.tcl flow/epm_top/drt_no_access.txt flow/epm_top/drt_steps.tcl flow/epm_top/route_steps.tcl flow/epm_top/route_session.sh flow/epm_top/unwire_pins.tcl flow/epm_top/net_names.tcl constraints/epm_top.sdc
$(TOP)/8_eco.odb: $(TOP)/8_eco.inputs
	BALANCE_IN=$(TOP)/8_detail_route_first.odb BALANCE_OUT=$(TOP)/8_eco_balanced.odb \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/eco_balance.tcl > $(TOP)/8_eco_balance.log
	@grep -E '^(balance|clock (SS|FF))' $(TOP)/8_eco_balance.log | tail -20
	rm -f $(TOP)/8_eco_unrouted.odb
	ECO_IN=$(TOP)/8_eco_balanced.odb ECO_OUT=$(TOP)/8_eco.odb ECO_REROUTE=flow/epm_top/drt_no_access.txt ECO_SDC=flow/epm_top/eco_port_margin.sdc \
	  $(TOP_ROUTE_OPENROAD) flow/epm_top/eco_open_nets.tcl > $(TOP)/8_eco.log
	@grep -E '^(eco|(SS|FF) (max|min))' $(TOP)/8_eco.log
	OPEN_STEM=$(TOP)/8_eco $(TOP_ROUTE_OPENROAD) flow/epm_top/route_open_nets.tcl > $(TOP)/8_eco_guides.log
	@grep -E '^open' $(TOP)/8_eco_guides.log
	flow/epm_top/route_session.sh $(TOP)/8_eco 0 12 $(TOP_ROUTE_OPENROAD)
	@grep -E '^route pass' $(TOP)/8_eco_route.log

# The timing ECO alone on the first stage's database, for trials.
.PHONY: top-eco
top-eco: $(TOP)/8_detail_route_first.odb
	rm -f $(TOP)/8_eco_trial_unrouted.odb
	ECO_IN=$(TOP)/8_detail_route_first.odb ECO_OUT=$(TOP)/8_eco_trial.odb $(TOP_ROUTE_OPENROAD) flow/epm_top/eco.tcl > $(TOP)/8_eco_trial.log
	@grep -E '^(eco|(SS|FF) (max|min))' $(TOP)/8_eco_trial.log

# top: fill, final database, netlist, parasitics and GDS with the routed slice inside
$(TOP)/9_final.inputs: $(TOP)/8_eco.odb $(VIEWS)/epm_slice_SS.lib $(VIEWS)/epm_slice_FF.lib $(LIBRARY) flow/epm_slice/figures.tcl flow/epm_top/final.tcl flow/epm_top/check_routed.tcl flow/epm_top/net_names.tcl constraints/epm_top.sdc
$(TOP)/9_final.odb: $(TOP)/9_final.inputs
	$(TOP_OPENROAD) flow/epm_top/final.tcl > $(TOP)/9_final.log
	@grep -E '^((SS|FF) (max|min)|cells)' $(TOP)/9_final.log

$(TOP)/9_final.gds: $(TOP)/9_final.odb $(SLICE)/9_final.gds flow/epm_top/stream.py
	klayout -zz -r flow/epm_top/stream.py > $(TOP)/9_stream.log

top-route-picture: $(TOP)/9_final.png
$(TOP)/9_final.png: $(TOP)/9_final.odb flow/epm_top/picture.py
	klayout -zz -rd stage_name=9_final -r flow/epm_top/picture.py
