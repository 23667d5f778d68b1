# Hand-off views of both levels from their final databases: GDS, abstract LEF, pin order,
# Liberty at SS, TT and FF, netlist, SPEF and one SDC a mode.
HANDOFF := build/handoff
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
MODES := func shift capture
CORNERS := SS TT FF

SLICE_HANDOFF := $(addprefix $(HANDOFF)/epm_slice/epm_slice,.gds .lef .pins .v .spef \
  $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(MODES),_$(mode).sdc))
TOP_HANDOFF := $(addprefix $(HANDOFF)/epm_top/epm_top,.gds .lef .pins .v .spef \
  $(foreach corner,$(CORNERS),_$(corner).lib) $(foreach mode,$(MODES),_$(mode).sdc))

.PHONY: handoff handoff-slice handoff-top

# The slice's views are those of its final database.
handoff:
	$(MAKE) handoff-slice handoff-top SLICE_DB=$(SLICE)/9_final.odb

handoff-slice:
	$(MAKE) $(SLICE_HANDOFF) SLICE_DB=$(SLICE)/9_final.odb
	@ls -l $(HANDOFF)/epm_slice

handoff-top:
	$(MAKE) $(TOP_HANDOFF) SLICE_DB=$(SLICE)/9_final.odb
	@ls -l $(HANDOFF)/epm_top

# slice
SLICE_LIBS := $(foreach corner,$(CORNERS),$(HANDOFF)/epm_slice/epm_slice_$(corner).lib)
$(SLICE_LIBS): $(HANDOFF)/epm_slice/epm_slice_%.lib: $(VIEWS)/epm_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/epm_slice/epm_slice.%: $(SLICE)/9_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/epm_slice/epm_slice.lef $(HANDOFF)/epm_slice/epm_slice.pins: $(VIEWS)/epm_slice.lef
	@mkdir -p $(@D)
	cp $(VIEWS)/epm_slice.lef $(VIEWS)/epm_slice.pins $(@D)

$(HANDOFF)/epm_slice/epm_slice_%.sdc: $(SLICE)/9_final.odb constraints/epm_slice.sdc flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D)
	LEVEL=epm_slice MODE=$* $(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl > $(HANDOFF)/epm_slice/sdc_$*.log

# top
$(HANDOFF)/epm_top/epm_top.%: $(TOP)/9_final.%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/epm_top/epm_top.pins: $(HANDOFF)/epm_top/epm_top.lef
$(HANDOFF)/epm_top/epm_top.lef: $(TOP)/9_final.odb flow/handoff/top_abstract.tcl
	@mkdir -p $(@D)
	$(HANDOFF_OPENROAD) flow/handoff/top_abstract.tcl > $(HANDOFF)/epm_top/abstract.log

$(HANDOFF)/epm_top/epm_top_%.lib: $(TOP)/9_final.odb $(VIEWS)/epm_slice_%.lib flow/handoff/top_timing_model.tcl flow/handoff/top_views.sdc
	@mkdir -p $(@D)
	CORNER=$* $(HANDOFF_OPENROAD) flow/handoff/top_timing_model.tcl > $(HANDOFF)/epm_top/timing_$*.log

$(HANDOFF)/epm_top/epm_top_%.sdc: $(TOP)/9_final.odb $(VIEWS)/epm_slice_SS.lib constraints/epm_top.sdc flow/handoff/mode_sdc.tcl
	@mkdir -p $(@D)
	LEVEL=epm_top MODE=$* $(HANDOFF_OPENROAD) flow/handoff/mode_sdc.tcl > $(HANDOFF)/epm_top/sdc_$*.log
