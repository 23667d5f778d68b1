# Flat timing of the top with each slice copy's own netlist and parasitics, one corner a run

FLAT := build/checks/flat
FLAT_STA := sta -no_init -no_splash -threads 4 -exit
FLAT_INPUTS := SLICE_NETLIST=$(SLICE)/9_final.v SLICE_SPEF=$(SLICE)/9_final.spef \
  TOP_NETLIST=$(TOP)/9_final.v TOP_SPEF=$(TOP)/9_final.spef

.PHONY: flat-timing flat-timing-fails

flat-timing:
	@mkdir -p $(FLAT)
	status=0; \
	for corner in SS FF; do \
	  CORNER=$$corner $(FLAT_INPUTS) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|annotation|clock|(SS|FF) (max|min)|check)' $(FLAT)/$$corner.log; \
	  grep -q '^check: pass$$' $(FLAT)/$$corner.log || status=1; \
	done; \
	exit $$status

# The check must fail on slice copies read without parasitics, and on one slice's tree made 40% slower.
# The timer refuses a SPEF without a net, so the bad copy keeps the slice's first net alone.
flat-timing-fails:
	@mkdir -p $(FLAT)
	sed -n '1,/^\*END/p' $(SLICE)/9_final.spef > $(FLAT)/header.spef
	! CORNER=SS $(FLAT_INPUTS) SLICE_SPEF=$(FLAT)/header.spef $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/SS_no_parasitics.log 2>&1
	grep -q '^FAIL [0-9]* drivers without parasitics' $(FLAT)/SS_no_parasitics.log
	! CORNER=FF $(FLAT_INPUTS) EXTRA_SDC=tests/faults/flat_clock_late.sdc $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/FF_clock_late.log 2>&1
	grep -q '^FAIL clock FF u_slice_3 offset .* is over the 30 ps budget' $(FLAT)/FF_clock_late.log
