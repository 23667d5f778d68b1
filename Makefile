SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
THREADS := 8
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
YOSYS := yosys -q -l
RTL_FILES := rtl/epm_pkg.sv rtl/epm_top_pkg.sv $(filter-out rtl/epm_pkg.sv rtl/epm_top_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

SLICE := build/epm_slice
LIBRARY := flow/lib/platform.tcl flow/lib/timing.tcl

.PHONY: all test synth floorplan place picture route route-picture early early-slice check-floorplan check-floorplan-fails bench model FORCE

all: place

# Each stage hashes its inputs into a .inputs file, which changes only when they do,
# so a stage reruns when its inputs' content changes and not for a new date alone.
.PRECIOUS: $(SLICE)/%.inputs
$(SLICE)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# slice: synthesis
synth: $(SLICE)/1_synth.v
$(SLICE)/1_synth.inputs: $(RTL_FILES) flow/lib/platform.tcl flow/epm_slice/synth.tcl
$(SLICE)/1_synth.v: $(SLICE)/1_synth.inputs
	$(YOSYS) $(SLICE)/1_synth.log -c flow/epm_slice/synth.tcl
	@grep -E '^ +[0-9]+ .* cells$$' $(SLICE)/1_synth_cells.txt

# slice: floorplan and power grid
floorplan: $(SLICE)/3_power_grid.odb
$(SLICE)/2_floorplan.inputs: $(SLICE)/1_synth.v $(LIBRARY) flow/epm_slice/floorplan.tcl flow/epm_slice/scan_swap.tcl
$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.inputs
	$(OPENROAD) flow/epm_slice/floorplan.tcl > $(SLICE)/2_floorplan.log

$(SLICE)/3_power_grid.inputs: $(SLICE)/2_floorplan.odb flow/epm_slice/power_grid.tcl
$(SLICE)/3_power_grid.odb: $(SLICE)/3_power_grid.inputs
	$(OPENROAD) flow/epm_slice/power_grid.tcl > $(SLICE)/3_power_grid.log

# slice: placement
place: $(SLICE)/5_detail_place.odb picture
$(SLICE)/4_global_place.inputs: $(SLICE)/3_power_grid.odb $(LIBRARY) flow/epm_slice/global_place.tcl flow/epm_slice/scan_chains.tcl constraints/epm_slice.sdc rtl/epm_pkg.sv
$(SLICE)/4_global_place.odb: $(SLICE)/4_global_place.inputs
	$(OPENROAD) flow/epm_slice/global_place.tcl > $(SLICE)/4_global_place.log

$(SLICE)/5_detail_place.inputs: $(SLICE)/4_global_place.odb $(LIBRARY) flow/epm_slice/detail_place.tcl constraints/epm_slice.sdc
$(SLICE)/5_detail_place.odb: $(SLICE)/5_detail_place.inputs
	$(OPENROAD) flow/epm_slice/detail_place.tcl > $(SLICE)/5_detail_place.log
	@grep -E '^(worst slack|tns|placed cells|flavour)' $(SLICE)/5_detail_place.log

picture: $(SLICE)/5_detail_place.png
$(SLICE)/5_detail_place.png: $(SLICE)/5_detail_place.odb flow/epm_slice/picture.py
	klayout -zz -rd stage_name=5_detail_place -r flow/epm_slice/picture.py

# slice: clock tree and repair at both corners
route: $(SLICE)/9_final.gds route-picture
$(SLICE)/6_clock_tree.inputs: $(SLICE)/5_detail_place.odb $(LIBRARY) flow/epm_slice/clock_tree.tcl flow/epm_slice/figures.tcl constraints/epm_slice.sdc
$(SLICE)/6_clock_tree.odb: $(SLICE)/6_clock_tree.inputs
	$(OPENROAD) flow/epm_slice/clock_tree.tcl > $(SLICE)/6_clock_tree.log
	@grep -E '^((SS|FF) (max|min)|cells|ungated)' $(SLICE)/6_clock_tree.log

# slice: routing
$(SLICE)/7_global_route.inputs: $(SLICE)/6_clock_tree.odb $(LIBRARY) flow/epm_slice/global_route.tcl flow/epm_slice/figures.tcl constraints/epm_slice.sdc
$(SLICE)/7_global_route.odb: $(SLICE)/7_global_route.inputs
	$(OPENROAD) flow/epm_slice/global_route.tcl > $(SLICE)/7_global_route.log
	@grep -E '^((SS|FF) (max|min)|cells|Total )' $(SLICE)/7_global_route.log

$(SLICE)/8_detail_route.inputs: $(SLICE)/7_global_route.odb flow/epm_slice/detail_route.tcl
$(SLICE)/8_detail_route.odb: $(SLICE)/8_detail_route.inputs
	$(OPENROAD) flow/epm_slice/detail_route.tcl > $(SLICE)/8_detail_route.log
	@grep -E 'violations|^Total wire length' $(SLICE)/8_detail_route.log | tail -3

# slice: repair on extracted wires, and the changed nets rerouted
$(SLICE)/8_repair.inputs: $(SLICE)/8_detail_route.odb $(LIBRARY) flow/epm_slice/route_repair.tcl flow/epm_slice/figures.tcl constraints/epm_slice.sdc
$(SLICE)/8_repair.odb: $(SLICE)/8_repair.inputs
	$(OPENROAD) flow/epm_slice/route_repair.tcl > $(SLICE)/8_repair.log
	@grep -E '^((SS|FF) (max|min)|repair:)' $(SLICE)/8_repair.log

# slice: fill, final database, netlist and GDS
$(SLICE)/9_final.inputs: $(SLICE)/8_repair.odb $(LIBRARY) flow/epm_slice/final.tcl flow/epm_slice/figures.tcl constraints/epm_slice.sdc
$(SLICE)/9_final.odb: $(SLICE)/9_final.inputs
	$(OPENROAD) flow/epm_slice/final.tcl > $(SLICE)/9_final.log
	@grep -E '^((SS|FF) (max|min)|utilization|width)' $(SLICE)/9_final.log

$(SLICE)/9_final.gds: $(SLICE)/9_final.odb flow/epm_slice/stream.py
	klayout -zz -r flow/epm_slice/stream.py > $(SLICE)/9_stream.log

route-picture: $(SLICE)/9_final.png
$(SLICE)/9_final.png: $(SLICE)/9_final.odb flow/epm_slice/picture.py
	klayout -zz -rd stage_name=9_final -r flow/epm_slice/picture.py

# checks of the placed slice
check-floorplan: $(SLICE)/5_detail_place.odb
	CHECK_DB=$< $(OPENROAD) scripts/check_floorplan.tcl | tee $(SLICE)/check_floorplan.log

# The check must fail on a slice with one ingress macro turned upside down.
check-floorplan-fails: $(SLICE)/5_detail_place.odb
	$(OPENROAD) <(printf '%s\n' 'read_db $<' \
	  'set macro [[ord::get_db_block] findInst u_ig_bank1.u_macro]' \
	  '$$macro setPlacementStatus PLACED' '$$macro setOrient MX' \
	  'write_db $(SLICE)/turned.odb') > /dev/null
	! CHECK_DB=$(SLICE)/turned.odb $(OPENROAD) scripts/check_floorplan.tcl > $(SLICE)/check_floorplan_turned.log
	grep -q 'u_ig_bank1.u_macro has orientation MX' $(SLICE)/check_floorplan_turned.log

early: early-slice
early-slice: $(SLICE)/5_detail_place.odb
	signoff run signoff/epm_slice.toml --early $<

# bench, coverage and mutants on the RTL, at both levels
CHECK := build/check
.PHONY: bench function-top function-slice own-checks

bench:
	signoff run signoff/epm_top.toml --only lock,design,bench --out $(CHECK)/bench

function-top:
	signoff run signoff/epm_top.toml --only lock,design,bench,coverage,mutants --out $(CHECK)/function_top

function-slice:
	signoff run signoff/epm_slice.toml --only lock,design,bench,coverage,mutants --out $(CHECK)/function_slice

own-checks: xcheck xcheck-fails scan-flush scan-flush-fails

# Every level from RTL to GDS, then the whole sign-off of each level, the scan flush of the
# final databases, flat timing and our own target checks. It takes hours and runs outside CI.
.PHONY: signoff
# The slice's sign-off runs beside the top's flow, which leaves most of the machine free until
# the top's detailed route; its output goes to its own log.
signoff: route own-checks
	@mkdir -p $(CHECK)
	status=0; \
	signoff run signoff/epm_slice.toml --out $(CHECK)/signoff_slice > $(CHECK)/signoff_slice.log 2>&1 & slice=$$!; \
	route=0; \
	$(MAKE) top-route slice-views SLICE_DB=$(SLICE)/9_final.odb || route=1; \
	wait $$slice || status=1; \
	tail -n 5 $(CHECK)/signoff_slice.log; \
	if [ $$route -ne 0 ]; then exit 1; fi; \
	$(MAKE) scan-flush-top scan-flush-top-fails SLICE_DB=$(SLICE)/9_final.odb TOP_SCAN_DB=$(TOP)/9_final.odb || status=1; \
	signoff run signoff/epm_top.toml --out $(CHECK)/signoff_top || status=1; \
	$(MAKE) -k targets targets-fails flat-timing flat-timing-fails || status=1; \
	exit $$status

# The suite that CI runs: the function checks of both levels beside the flow through
# placement, the floorplan check, the early sign-off of both levels and our own checks.
test:
	$(MAKE) -j 3 --output-sync=target function-top function-slice flow-checks

.PHONY: flow-checks
flow-checks:
	$(MAKE) place check-floorplan check-floorplan-fails
	$(MAKE) early own-checks

# protocol models, outside CI
model:
	$(MAKE) -C model

# project checks: four-state reset and scan flush
.PHONY: xcheck xcheck-fails scan-flush scan-flush-fails

xcheck:
	scripts/xcheck

# The check must fail on a slave without its hreadyout reset and on bindings that read the macros during the table clear.
xcheck-fails:
	@mkdir -p build/checks
	! scripts/xcheck tests/faults/xcheck_hreadyout_reset.patch > build/checks/xcheck_hreadyout_reset.log
	grep -q '^X on ahb_hreadyout' build/checks/xcheck_hreadyout_reset.log
	! scripts/xcheck tests/faults/xcheck_binding_during_clear.patch > build/checks/xcheck_binding_during_clear.log
	grep -q '^X on egress result' build/checks/xcheck_binding_during_clear.log

scan-flush: $(SLICE)/5_detail_place.odb
	scripts/scan_flush build/checks/scan_flush_slice epm_slice $(SLICE)/scan_chains.txt $<

# The flush must fail on a slice with the scan inputs of two flops in different chains swapped.
scan-flush-fails: $(SLICE)/5_detail_place.odb
	@mkdir -p build/checks
	$(OPENROAD) tests/faults/scan_swap.tcl > build/checks/scan_swap_database.log
	! scripts/scan_flush build/checks/scan_flush_swap epm_slice $(SLICE)/scan_chains.txt build/checks/scan_swap.odb > build/checks/scan_flush_swap.log
	grep -q '^chain 3: .*, scan_out' build/checks/scan_flush_swap.log
	grep -q '^chain 7: .*, scan_out' build/checks/scan_flush_swap.log

-include flow/epm_top/top.mk
include flow/epm_top/scan.mk
include flow/checks.mk
include flow/epm_top/flat.mk
include flow/handoff.mk

FORCE:
