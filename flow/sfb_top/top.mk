TOP := build/sfb_top
TOP_OPENROAD := openroad -no_init -threads 4 -exit
TOP_RTL := $(PART_RTL) rtl/sfb_reset_sync.sv rtl/sfb_sync.sv rtl/sfb_spine_group.sv rtl/sfb_spine.sv \
  rtl/sfb_rehash_timer.sv rtl/sfb_stat_counter.sv rtl/sfb_stats.sv rtl/sfb_ahb_slave.sv \
  rtl/sfb_reg_block.sv rtl/sfb_top.sv
TOP_LIB := $(FLOW_LIB)
TOP_SDC := flow/sfb_top/func.sdc flow/sfb_top/shift.sdc
TOP_VIEW_FILES := $(TOP)/views/sfb_top.lef $(TOP)/views/sfb_top.v $(TOP)/views/sfb_top.sdc \
  $(TOP)/views/sfb_top_slow.lib $(TOP)/views/sfb_top_typical.lib $(TOP)/views/sfb_top_fast.lib

# The partition's own views once it has written them, else stand-ins from its floorplan. The
# partition's views are hashed into the stamps but are no prerequisite, because their rules would
# start the partition's flow.
PART_VIEWS := $(PART)/views
ifeq ($(wildcard $(PART_VIEWS)/sfb_part.lef),)
TOP_PART_VIEWS := $(TOP)/stub_views/sfb_part.lef $(TOP)/stub_views/sfb_part.lib
TOP_VIEW_TARGETS := $(TOP_PART_VIEWS)
else
TOP_PART_VIEWS := $(PART_VIEWS)/sfb_part.lef $(wildcard $(PART_VIEWS)/sfb_part_*.lib)
TOP_VIEW_TARGETS :=
endif

TOP_SYNTH_INPUTS := $(TOP_RTL) flow/synth.tcl flow/lib/platform.tcl flow/sfb_top/setup.tcl \
  $(wildcard $(PART_VIEWS)/sfb_part_slow.lib)
TOP_STUB_INPUTS := $(PART)/floorplan.odb flow/sfb_top/stub_views.tcl flow/sfb_top/setup.tcl
TOP_FLOORPLAN_INPUTS := $(TOP)/synth.v $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) flow/sfb_top/setup.tcl \
  flow/sfb_top/floorplan.tcl flow/sfb_top/pdn.tcl
TOP_PLACE_INPUTS := $(TOP)/floorplan.odb $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) flow/sfb_top/setup.tcl \
  flow/sfb_top/place.tcl
TOP_CTS_INPUTS := $(TOP)/place.odb $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) flow/sfb_top/setup.tcl \
  flow/sfb_top/ports.tcl flow/sfb_top/clock.tcl
TOP_GRT_INPUTS := $(TOP)/cts.odb $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) flow/sfb_top/setup.tcl \
  flow/sfb_top/global_route.tcl
TOP_ROUTE_INPUTS := $(TOP)/global_route.odb $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) flow/sfb_top/setup.tcl \
  flow/sfb_top/route.tcl
TOP_CLEAN_INPUTS := $(TOP)/route.odb $(TOP)/reports/route_drc.rpt $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) \
  flow/sfb_top/setup.tcl flow/sfb_top/route_clean.tcl
TOP_ECO_INPUTS := $(TOP)/route.odb $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) flow/sfb_top/setup.tcl flow/lib/eco.tcl
TOP_FINAL_INPUTS := $(TOP)/route_clean.odb $(TOP)/eco_swaps.txt $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) \
  flow/lib/threshold_swaps.tcl flow/sfb_top/setup.tcl flow/sfb_top/final.tcl

# The partition's own layout once it has one, else an empty cell of its name.
PART_GDS := $(wildcard $(PART)/final.gds)
TOP_GDS_INPUTS := $(TOP)/final.def $(TOP_PART_VIEWS) $(PART_GDS) flow/lib/platform.tcl flow/lib/views.tcl \
  flow/sfb_top/setup.tcl flow/sfb_top/gds.tcl

.PHONY: synth-top floorplan-top place-top cts-top global-route-top route-top route-clean-top final-top views-top signoff-top power-sources-top ci-top

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb
cts-top: $(TOP)/cts.odb
global-route-top: $(TOP)/global_route.odb
route-top: $(TOP)/route.odb
route-clean-top: $(TOP)/route_clean.odb
final-top: $(TOP)/final.gds
views-top: $(TOP_VIEW_FILES)

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_SYNTH_INPUTS),$(TOP_RTL))

$(TOP)/synth.v: $(TOP)/synth.stamp
	$(call run,$(TOP)/logs/synth.log,env BLOCK=sfb_top RTL_FILES="$(TOP_RTL)" yosys -c flow/synth.tcl)

# The stand-ins follow whatever partition floorplan is there, and never start the partition's flow.
$(TOP)/stub_views.stamp: FORCE
	$(call stamp,$(TOP_STUB_INPUTS))

$(TOP)/stub_views/sfb_part.lef $(TOP)/stub_views/sfb_part.lib &: $(TOP)/stub_views.stamp
	$(call run,$(TOP)/logs/stub_views.log,$(TOP_OPENROAD) flow/sfb_top/stub_views.tcl)

$(TOP)/floorplan.stamp: $(TOP)/synth.v $(TOP_VIEW_TARGETS) FORCE
	$(call stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.stamp
	$(call run,$(TOP)/logs/floorplan.log,$(TOP_OPENROAD) flow/sfb_top/floorplan.tcl)

$(TOP)/place.stamp: $(TOP)/floorplan.odb FORCE
	$(call stamp,$(TOP_PLACE_INPUTS))

$(TOP)/place.odb: $(TOP)/place.stamp
	$(call run,$(TOP)/logs/place.log,$(TOP_OPENROAD) flow/sfb_top/place.tcl)

$(TOP)/cts.stamp: $(TOP)/place.odb FORCE
	$(call stamp,$(TOP_CTS_INPUTS))

$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call run,$(TOP)/logs/cts.log,$(TOP_OPENROAD) flow/sfb_top/clock.tcl)

$(TOP)/global_route.stamp: $(TOP)/cts.odb FORCE
	$(call stamp,$(TOP_GRT_INPUTS))

$(TOP)/global_route.odb: $(TOP)/global_route.stamp
	$(call run,$(TOP)/logs/global_route.log,$(TOP_OPENROAD) flow/sfb_top/global_route.tcl)

$(TOP)/route.stamp: $(TOP)/global_route.odb FORCE
	$(call stamp,$(TOP_ROUTE_INPUTS))

$(TOP)/route.odb: $(TOP)/route.stamp
	$(call run,$(TOP)/logs/route.log,$(TOP_OPENROAD) flow/sfb_top/route.tcl)

# the router's last violations, with the M4 beside the partitions' pin edges held back
$(TOP)/route_clean.stamp: $(TOP)/route.odb FORCE
	$(call stamp,$(TOP_CLEAN_INPUTS))

$(TOP)/route_clean.odb: $(TOP)/route_clean.stamp
	$(call run,$(TOP)/logs/route_clean.log,$(TOP_OPENROAD) flow/sfb_top/route_clean.tcl)

# timing ECO on the routed database, by threshold swaps that the final stage applies to the
# cleaned-up database; a swap keeps the cell's layout, and the clean-up moves no cell
$(TOP)/eco.stamp: $(TOP)/route.odb FORCE
	$(call stamp,$(TOP_ECO_INPUTS))

$(TOP)/eco_swaps.txt: $(TOP)/eco.stamp
	$(call run,$(TOP)/logs/eco.log,env BLOCK=sfb_top $(TOP_OPENROAD) flow/lib/eco.tcl)

$(TOP)/final.stamp: $(TOP)/route_clean.odb $(TOP)/eco_swaps.txt FORCE
	$(call stamp,$(TOP_FINAL_INPUTS))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.stamp
	$(call run,$(TOP)/logs/final.log,$(TOP_OPENROAD) flow/sfb_top/final.tcl)

$(TOP)/gds.stamp: $(TOP)/final.def FORCE
	$(call stamp,$(TOP_GDS_INPUTS))

$(TOP)/final.gds: $(TOP)/gds.stamp
	$(call run,$(TOP)/logs/gds.log,$(TOP_OPENROAD) flow/sfb_top/gds.tcl)

# views for the chip, each Liberty view in a session with its corner alone
$(TOP)/views.stamp: $(TOP)/final.odb FORCE
	$(call stamp,$(TOP)/final.odb $(TOP)/final.spef $(TOP_PART_VIEWS) $(TOP_LIB) $(TOP_SDC) flow/sfb_top/setup.tcl \
	  $(VIEW_SCRIPTS))

$(TOP)/views/sfb_top_%.lib: $(TOP)/views.stamp
	$(call run,$(TOP)/logs/views_$*.log,env BLOCK=sfb_top CORNER=$* $(TOP_OPENROAD) flow/lib/timing_view.tcl)

$(TOP)/views/sfb_top.lef $(TOP)/views/sfb_top.v $(TOP)/views/sfb_top.sdc &: $(TOP)/views.stamp
	$(call run,$(TOP)/logs/abstract.log,env BLOCK=sfb_top $(TOP_OPENROAD) flow/lib/abstract_view.tcl)

signoff-top: final-top $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_top.toml -j $(SIGNOFF_JOBS)

# The committed copy of the bump feed points, which sign-off reads
power-sources-top: $(TOP)/floorplan.odb
	cp $(TOP)/power_sources.toml signoff/sfb_top.power.toml

# the checks at placement, then each damaged case, which must fail with its message
TOP_CI_CASES := top_partition_unfed=Check.connectivity.failed ci_unclocked_flop=unconstrained.endpoints
TOP_CI_COMMAND := env BLOCK=sfb_top STAGE=place $(TOP_OPENROAD) flow/ci_checks.tcl

ci-top: $(TOP)/place.odb
	$(call run,$(TOP)/logs/ci_place.log,$(TOP_CI_COMMAND))
	@tail -6 $(TOP)/logs/ci_place.log
	$(call expect_failures,$(TOP_CI_CASES),$(TOP)/logs,$(TOP_CI_COMMAND))
