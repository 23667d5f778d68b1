# scan flush of the top: its own chains and every slice's chains through the top's ports
.PHONY: scan-flush-top scan-flush-top-fails

# the placed top by default; make signoff flushes the final databases
TOP_SCAN_DB ?= $(TOP)/4_place.odb
SLICE_CHAINS ?= $(dir $(SLICE_DB))scan_chains.txt
package_count = $(shell sed -n 's/.*\<$(1) *= *\([0-9]*\);.*/\1/p' rtl/epm_pkg.sv)
OWN_SCAN_CHAINS = $(shell echo $$(($(call package_count,TOP_CORE_SCAN_CHAINS) + $(call package_count,TOP_FABRIC_SCAN_CHAINS))))
SLICE_PARTS = $(foreach slice,0 1 2 3 4 5 6 7,-part u_slice_$(slice) \
  $(shell echo $$(($(OWN_SCAN_CHAINS) + $(slice) * $(call package_count,SLICE_SCAN_CHAINS)))) $(SLICE_CHAINS))

scan-flush-top: $(TOP_SCAN_DB) $(SLICE_DB)
	scripts/scan_flush $(SLICE_PARTS) build/checks/scan_flush_top epm_top $(TOP)/scan_chains.txt $< $(SLICE_DB)

# The flush must fail on a top with the scan inputs of two flops in different chains swapped.
scan-flush-top-fails: $(TOP_SCAN_DB) $(SLICE_DB)
	@mkdir -p build/checks
	$(TOP_OPENROAD) tests/faults/scan_swap_top.tcl > build/checks/scan_swap_top_database.log
	! scripts/scan_flush $(SLICE_PARTS) build/checks/scan_flush_top_swap epm_top $(TOP)/scan_chains.txt \
	  build/checks/scan_swap_top.odb $(SLICE_DB) > build/checks/scan_flush_top_swap.log
	grep -q '^chain 4: .*, scan_out' build/checks/scan_flush_top_swap.log
	grep -q '^chain 12: .*, scan_out' build/checks/scan_flush_top_swap.log
	grep -q '^SCAN FLUSH FAIL: 2 chains fail at scan_out' build/checks/scan_flush_top_swap.log
