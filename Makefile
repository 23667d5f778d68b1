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

.PHONY: all test synth floorplan place picture early early-slice check-floorplan check-floorplan-fails bench model FORCE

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

# bench on the RTL
bench:
	signoff run signoff/epm_slice.toml --only lock,design,bench

# the suite that CI runs
test: place check-floorplan check-floorplan-fails early

# protocol models, outside CI
model:
	$(MAKE) -C model

-include flow/epm_top/top.mk

FORCE:
