# Targets that signoff does not measure, on the final databases of both levels

SLICE_FINAL ?= build/epm_slice/9_final.odb
SLICE_ABSTRACT ?= build/epm_slice_views/epm_slice.lef
TOP_FINAL ?= build/epm_top/9_final.odb
SLICE_SIGNOFF ?= build/check/signoff_slice
TOP_SIGNOFF ?= build/check/signoff_top
export SLICE_FINAL SLICE_ABSTRACT TOP_FINAL SLICE_SIGNOFF TOP_SIGNOFF

CHECKS_OPENROAD := openroad -no_init -no_splash -threads 2 -exit
TARGETS := build/checks/targets
BAD := build/checks/targets_fails

.PHONY: targets targets-fails

# Every check runs even after one has failed, and each must end on its pass line.
targets:
	@mkdir -p $(TARGETS)
	status=0; \
	for check in utilization slvt cells reservation gaps; do \
	  $(CHECKS_OPENROAD) scripts/check_$$check.tcl 2>&1 | tee $(TARGETS)/$$check.log || status=1; \
	  grep -q 'check: pass$$' $(TARGETS)/$$check.log || status=1; \
	done; \
	tclsh scripts/check_ir_split.tcl 2>&1 | tee $(TARGETS)/ir_split.log || status=1; \
	grep -q 'check: pass$$' $(TARGETS)/ir_split.log || status=1; \
	exit $$status

# Each check must fail on a bad copy of its input, with its own message.
targets-fails: targets-fails-utilization targets-fails-slvt targets-fails-cells targets-fails-reservation targets-fails-gaps targets-fails-ir

.PHONY: targets-fails-utilization targets-fails-slvt targets-fails-cells targets-fails-reservation targets-fails-gaps targets-fails-ir

# slice with two more 256x128 macros
targets-fails-utilization:
	@mkdir -p $(BAD)
	$(CHECKS_OPENROAD) <(printf '%s\n' 'read_db $(SLICE_FINAL)' \
	  'set block [ord::get_db_block]' \
	  'set master [[ord::get_db] findMaster fakeram_256x128]' \
	  'odb::dbInst_create $$block $$master extra_ram_0' 'odb::dbInst_create $$block $$master extra_ram_1' \
	  'write_db $(BAD)/utilization.odb') > $(BAD)/utilization_database.log
	! SLICE_FINAL=$(BAD)/utilization.odb $(CHECKS_OPENROAD) scripts/check_utilization.tcl > $(BAD)/utilization.log
	grep -q '^FAIL utilization: .* is more than 2 points from 52%' $(BAD)/utilization.log

# slice with every cell that has an SLVT twin swapped to it
targets-fails-slvt:
	@mkdir -p $(BAD)
	$(CHECKS_OPENROAD) <(printf '%s\n' 'read_db $(SLICE_FINAL)' \
	  'foreach inst [[ord::get_db_block] getInsts] {' \
	  '  set name [[$$inst getMaster] getName]' \
	  '  set twin [[ord::get_db] findMaster [regsub {_(R|L)$$} $$name _SL]]' \
	  '  if {$$twin ne "NULL" && $$twin ne [$$inst getMaster]} { $$inst swapMaster $$twin }' \
	  '}' \
	  'write_db $(BAD)/slvt.odb') > $(BAD)/slvt_database.log
	! SLICE_FINAL=$(BAD)/slvt.odb $(CHECKS_OPENROAD) scripts/check_slvt.tcl > $(BAD)/slvt.log
	grep -q '^FAIL slice SLVT share .* is over 32%' $(BAD)/slvt.log

# slice with 30,000 more buffers, over its ceiling of 52,000
targets-fails-cells:
	@mkdir -p $(BAD)
	$(CHECKS_OPENROAD) <(printf '%s\n' 'read_db $(SLICE_FINAL)' \
	  'set block [ord::get_db_block]' \
	  'set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]' \
	  'for {set i 0} {$$i < 30000} {incr i} { odb::dbInst_create $$block $$master extra_buffer_$$i }' \
	  'write_db $(BAD)/cells.odb') > $(BAD)/cells_database.log
	! SLICE_FINAL=$(BAD)/cells.odb $(CHECKS_OPENROAD) scripts/check_cells.tcl > $(BAD)/cells.log
	grep -q '^FAIL slice cells: .* over the ceiling of 52000' $(BAD)/cells.log

# an M6 wire on the reserved track at 96.016 um in the slice, and an obstruction on it in the abstract
targets-fails-reservation:
	@mkdir -p $(BAD)
	$(CHECKS_OPENROAD) <(printf '%s\n' 'read_db $(SLICE_FINAL)' \
	  'set block [ord::get_db_block]' \
	  'set y [expr {[[$$block getDieArea] yMin] + 96016}]' \
	  'set wire [odb::dbWire_create [odb::dbNet_create $$block reserved_track_wire]]' \
	  'set encoder [odb::dbWireEncoder]' \
	  '$$encoder begin $$wire' \
	  '$$encoder newPath [[ord::get_db_tech] findLayer M6] ROUTED' \
	  '$$encoder addPoint 20000 $$y' '$$encoder addPoint 30000 $$y' \
	  '$$encoder end' \
	  'write_db $(BAD)/reservation.odb') > $(BAD)/reservation_database.log
	awk '/^ *OBS/ { obstruction = 1 } { print } obstruction && /LAYER M6 ;/ && !done { print "     RECT  0 96 112.32 96.032 ;"; done = 1 }' \
	  $(SLICE_ABSTRACT) > $(BAD)/reservation.lef
	! SLICE_FINAL=$(BAD)/reservation.odb SLICE_ABSTRACT=$(BAD)/reservation.lef $(CHECKS_OPENROAD) scripts/check_reservation.tcl > $(BAD)/reservation.log
	grep -q '^FAIL reservation: 1 M6 shapes of the slice lie on reserved tracks, the first: reserved_track_wire wire .* 96.016 um' $(BAD)/reservation.log
	grep -q '^FAIL reservation: the abstract blocks 1 of .* at 96.016 um by the obstruction' $(BAD)/reservation.log

# top with u_slice_0 moved 12 um west, and with u_slice_5 flipped
targets-fails-gaps:
	@mkdir -p $(BAD)
	$(CHECKS_OPENROAD) <(printf '%s\n' 'read_db $(TOP_FINAL)' \
	  'set block [ord::get_db_block]' \
	  'set slice [$$block findInst u_slice_0]' \
	  'lassign [$$slice getLocation] x y' \
	  '$$slice setPlacementStatus PLACED' \
	  '$$slice setLocation [expr {$$x - 12 * [$$block getDbUnitsPerMicron]}] $$y' \
	  'write_db $(BAD)/gaps_moved.odb' \
	  '$$slice setLocation $$x $$y' \
	  'set slice [$$block findInst u_slice_5]' \
	  '$$slice setPlacementStatus PLACED' \
	  '$$slice setOrient MX' \
	  'write_db $(BAD)/gaps_flipped.odb') > $(BAD)/gaps_database.log
	! TOP_FINAL=$(BAD)/gaps_moved.odb $(CHECKS_OPENROAD) scripts/check_gaps.tcl > $(BAD)/gaps_moved.log
	grep -q '^FAIL gaps: u_slice_0 to u_slice_1 is .* um, over 10 um' $(BAD)/gaps_moved.log
	! TOP_FINAL=$(BAD)/gaps_flipped.odb $(CHECKS_OPENROAD) scripts/check_gaps.tcl > $(BAD)/gaps_flipped.log
	grep -q '^FAIL gaps: u_slice_5 has orientation MX' $(BAD)/gaps_flipped.log

# the top's VDD drop raised to 1.8%, the slice's figure taken out, and the top's ir section taken out
targets-fails-ir:
	@mkdir -p $(BAD)/ir_over $(BAD)/ir_no_figure $(BAD)/ir_no_section
	python3 -c 'import json, re, sys; report = json.load(open(sys.argv[1])); ir = report["checks"]["ir"]; \
	  [item.update(status="fail", text=re.sub(r"^\S+", "1.8", item["text"])) for item in ir["items"] if item["name"] == "drop/VDD"]; \
	  ir["figures"]["ir_drop_pct"]["value"] = 1.8; json.dump(report, open(sys.argv[2], "w"))' \
	  $(TOP_SIGNOFF)/report.json $(BAD)/ir_over/report.json
	! TOP_SIGNOFF=$(BAD)/ir_over tclsh scripts/check_ir_split.tcl > $(BAD)/ir_over.log
	grep -q '^FAIL IR: slice and top VDD drop .* is over 2.0%' $(BAD)/ir_over.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]["figures"]["ir_drop_pct"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(SLICE_SIGNOFF)/report.json $(BAD)/ir_no_figure/report.json
	! SLICE_SIGNOFF=$(BAD)/ir_no_figure tclsh scripts/check_ir_split.tcl > $(BAD)/ir_no_figure.log
	grep -q '^FAIL slice IR: no ir_drop_pct figure' $(BAD)/ir_no_figure.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["checks"]["ir"]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(TOP_SIGNOFF)/report.json $(BAD)/ir_no_section/report.json
	! TOP_SIGNOFF=$(BAD)/ir_no_section tclsh scripts/check_ir_split.tcl > $(BAD)/ir_no_section.log
	grep -q '^FAIL top IR: no ir section' $(BAD)/ir_no_section.log
