# The top reassembled over the partition after the signature-match ECO: the frozen top's
# placement and wires, the ECO partition's views and layout.
TOP_ECO := build/sfb_top_eco
TOP_ECO_PART_VIEWS := build/sfb_part_eco/views/sfb_part.lef $(foreach corner,slow typical fast,build/sfb_part_eco/views/sfb_part_$(corner).lib)
TOP_ECO_VIEW_FILES := $(TOP_ECO)/views/sfb_top.lef $(TOP_ECO)/views/sfb_top.v $(TOP_ECO)/views/sfb_top.sdc \
  $(foreach corner,slow typical fast,$(TOP_ECO)/views/sfb_top_$(corner).lib)

.PHONY: final-top-eco views-top-eco signoff-top-eco

final-top-eco: $(TOP_ECO)/final.gds
views-top-eco: $(TOP_ECO_VIEW_FILES)

$(TOP_ECO)/final.stamp: $(TOP)/final.def views-part-eco FORCE
	$(call stamp,$(TOP)/final.def $(TOP)/power_sources.toml $(TOP_ECO_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) \
	  flow/sfb_top/setup.tcl flow/sfb_top_eco/setup.tcl flow/sfb_top_eco/reassemble.tcl)

$(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.v $(TOP_ECO)/final.spef &: $(TOP_ECO)/final.stamp
	$(call run,$(TOP_ECO)/logs/final.log,$(TOP_OPENROAD) flow/sfb_top_eco/reassemble.tcl)

$(TOP_ECO)/gds.stamp: $(TOP_ECO)/final.def final-part-eco FORCE
	$(call stamp,$(TOP_ECO)/final.def $(TOP_ECO_PART_VIEWS) build/sfb_part_eco/final.gds flow/lib/platform.tcl \
	  flow/lib/views.tcl flow/sfb_top/setup.tcl flow/sfb_top_eco/setup.tcl flow/sfb_top/gds.tcl)

$(TOP_ECO)/final.gds: $(TOP_ECO)/gds.stamp
	$(call run,$(TOP_ECO)/logs/gds.log,env BLOCK=sfb_top_eco $(TOP_OPENROAD) flow/sfb_top/gds.tcl)

$(TOP_ECO)/views.stamp: $(TOP_ECO)/final.odb FORCE
	$(call stamp,$(TOP_ECO)/final.odb $(TOP_ECO)/final.spef $(TOP_ECO_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) \
	  flow/sfb_top/setup.tcl flow/sfb_top_eco/setup.tcl $(VIEW_SCRIPTS))

$(TOP_ECO)/views/sfb_top_%.lib: $(TOP_ECO)/views.stamp
	$(call run,$(TOP_ECO)/logs/views_$*.log,env BLOCK=sfb_top_eco CORNER=$* $(TOP_OPENROAD) flow/lib/timing_view.tcl)

$(TOP_ECO)/views/sfb_top.lef $(TOP_ECO)/views/sfb_top.v $(TOP_ECO)/views/sfb_top.sdc &: $(TOP_ECO)/views.stamp
	$(call run,$(TOP_ECO)/logs/abstract.log,env BLOCK=sfb_top_eco $(TOP_OPENROAD) flow/lib/abstract_view.tcl)

signoff-top-eco: final-top-eco $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_top_eco.toml -j 8
