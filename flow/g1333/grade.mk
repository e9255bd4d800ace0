# Speed grade 1.333 GHz (release 1.1): both levels at a 750 ps core clock, from the frozen sources
# with the signature-match patch applied (the ECO's patched copy), synthesized whole.
#
# Release 1.0's rules, scripts and build folders stay as they are. The grade's stages run release
# 1.0's scripts through flow/g1333/overlay.tcl, with the grade's own files from flow/sfb_part_g1333
# and flow/sfb_top_g1333 in place of release 1.0's where it has them, and write under
# build/sfb_part_g1333 and build/sfb_top_g1333. Each stamp hashes the files that the stage reads.

G_PART := build/sfb_part_g1333
G_THREADS ?= 8
G_OPENROAD := openroad -no_init -threads $(G_THREADS) -exit
G_RUN := flow/g1333/run.tcl flow/g1333/overlay.tcl flow/g1333/slvt.tcl
# The ECO's patched copy (its rules follow this file's inclusion, so its names are spelt out here).
G_SRC := build/eco/src
G_PART_RTL := $(addprefix $(G_SRC)/,$(subst rtl/sfb_decide.sv,rtl/sfb_decide.sv rtl/sfb_match.sv,$(PART_RTL)))
G_PART_SETUP := flow/sfb_part/setup.tcl flow/sfb_part_g1333/setup.tcl
G_PART_SDC := flow/sfb_part_g1333/func.sdc flow/sfb_part/shift.sdc
G_PART_COMMON := $(FLOW_LIB) $(G_RUN) $(G_PART_SETUP) $(G_PART_SDC)
G_PART_VIEW_FILES := $(G_PART)/views/sfb_part.lef $(G_PART)/views/sfb_part.v $(G_PART)/views/sfb_part.sdc \
  $(G_PART)/views/sfb_part_slow.lib $(G_PART)/views/sfb_part_typical.lib $(G_PART)/views/sfb_part_fast.lib

# $(call g_part,name): the grade's copy of a partition flow file where it has one, and release 1.0's
g_part = $(wildcard flow/sfb_part_g1333/$(1)) flow/sfb_part/$(1)
# $(call g_stage,log,script): a stage of release 1.0's script through the overlay
g_stage = $(call run,$(1),env GRADE_SCRIPT=$(2) $(G_OPENROAD) flow/g1333/run.tcl)

.PHONY: synth-part-g1333 floorplan-part-g1333 global-place-part-g1333 place-part-g1333 cts-part-g1333 \
  global-route-part-g1333 route-part-g1333 final-part-g1333 views-part-g1333

synth-part-g1333: $(G_PART)/synth.v
floorplan-part-g1333: $(G_PART)/floorplan.odb
global-place-part-g1333: $(G_PART)/global_place.odb
place-part-g1333: $(G_PART)/place.odb
cts-part-g1333: $(G_PART)/cts.odb
global-route-part-g1333: $(G_PART)/global_route.odb
route-part-g1333: $(G_PART)/route.odb
final-part-g1333: $(G_PART)/final.gds $(G_PART)/reports/power.rpt
views-part-g1333: $(G_PART_VIEW_FILES)

$(G_PART)/synth.stamp: $(G_SRC)/patched FORCE
	$(call stamp,$(G_PART_RTL) flow/synth.tcl flow/lib/platform.tcl $(G_PART_SETUP),$(G_PART_RTL))

$(G_PART)/synth.v: $(G_PART)/synth.stamp
	$(call run,$(G_PART)/logs/synth.log,env BLOCK=sfb_part_g1333 RTL_FILES="$(G_PART_RTL)" yosys -c flow/synth.tcl)

$(G_PART)/floorplan.stamp: $(G_PART)/synth.v FORCE
	$(call stamp,$(G_PART)/synth.v $(G_PART_COMMON) $(call g_part,floorplan.tcl) $(call g_part,pdn.tcl))

$(G_PART)/floorplan.odb: $(G_PART)/floorplan.stamp
	$(call g_stage,$(G_PART)/logs/floorplan.log,flow/sfb_part/floorplan.tcl)

$(G_PART)/global_place.stamp: $(G_PART)/floorplan.odb FORCE
	$(call stamp,$(G_PART)/floorplan.odb $(G_PART_COMMON) $(call g_part,global_place.tcl))

$(G_PART)/global_place.odb: $(G_PART)/global_place.stamp
	$(call g_stage,$(G_PART)/logs/global_place.log,flow/sfb_part/global_place.tcl)

$(G_PART)/place.stamp: $(G_PART)/global_place.odb FORCE
	$(call stamp,$(G_PART)/global_place.odb $(G_PART_COMMON) $(call g_part,place.tcl))

$(G_PART)/place.odb: $(G_PART)/place.stamp
	$(call g_stage,$(G_PART)/logs/place.log,flow/sfb_part/place.tcl)

$(G_PART)/cts.stamp: $(G_PART)/place.odb FORCE
	$(call stamp,$(G_PART)/place.odb $(G_PART_COMMON) flow/lib/clock.tcl $(call g_part,repair.tcl) $(call g_part,cts.tcl))

$(G_PART)/cts.odb: $(G_PART)/cts.stamp
	$(call g_stage,$(G_PART)/logs/cts.log,flow/sfb_part/cts.tcl)

$(G_PART)/global_route.stamp: $(G_PART)/cts.odb FORCE
	$(call stamp,$(G_PART)/cts.odb $(G_PART_COMMON) $(call g_part,repair.tcl) $(call g_part,global_route.tcl))

$(G_PART)/global_route.odb: $(G_PART)/global_route.stamp
	$(call g_stage,$(G_PART)/logs/global_route.log,flow/sfb_part/global_route.tcl)

$(G_PART)/route.stamp: $(G_PART)/global_route.odb FORCE
	$(call stamp,$(G_PART)/global_route.odb $(G_PART_COMMON) $(call g_part,route.tcl))

$(G_PART)/route.odb: $(G_PART)/route.stamp
	$(call g_stage,$(G_PART)/logs/route.log,flow/sfb_part/route.tcl)

# timing ECO on the routed database, by threshold swaps that the final stage applies
$(G_PART)/eco.stamp: $(G_PART)/route.odb FORCE
	$(call stamp,$(G_PART)/route.odb $(G_PART_COMMON) flow/lib/eco.tcl $(wildcard flow/g1333/eco.tcl))

$(G_PART)/eco_swaps.txt: $(G_PART)/eco.stamp
	$(call run,$(G_PART)/logs/eco.log,env BLOCK=sfb_part_g1333 GRADE_SCRIPT=$(firstword $(wildcard flow/g1333/eco.tcl) \
	  flow/lib/eco.tcl) $(G_OPENROAD) flow/g1333/run.tcl)

$(G_PART)/final.stamp: $(G_PART)/route.odb $(G_PART)/eco_swaps.txt FORCE
	$(call stamp,$(G_PART)/route.odb $(G_PART)/eco_swaps.txt $(G_PART_COMMON) flow/lib/clock.tcl \
	  flow/lib/signoff_report.tcl flow/lib/threshold_swaps.tcl $(call g_part,final.tcl))

$(G_PART)/final.odb $(G_PART)/final.def $(G_PART)/final.v $(G_PART)/final.spef &: $(G_PART)/final.stamp
	$(call g_stage,$(G_PART)/logs/final.log,flow/sfb_part/final.tcl)

# The fakeregfile has no layout, and stays an empty cell in the GDS.
$(G_PART)/final.gds: $(G_PART)/final.def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(G_PART)/klayout.lyt --reference-dir $(G_PART) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	$(call run,$(G_PART)/logs/gds.log,env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=sfb_part \
	  -rd in_def=$(G_PART)/final.def -rd tech_file=$(G_PART)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	  $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds" -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

$(G_PART)/reports/power.rpt: $(G_PART)/final.stamp $(SRAM_POWER_VIEW) $(call g_part,power.tcl)
	$(call g_stage,$(G_PART)/logs/power.log,flow/sfb_part/power.tcl)

# views for the top, each Liberty view in a session with its corner alone
$(G_PART)/views.stamp: $(G_PART)/final.odb FORCE
	$(call stamp,$(G_PART)/final.odb $(G_PART)/final.spef $(G_PART_COMMON) $(VIEW_SCRIPTS))

$(G_PART)/views/sfb_part_%.lib: $(G_PART)/views.stamp
	$(call run,$(G_PART)/logs/views_$*.log,env BLOCK=sfb_part_g1333 CORNER=$* GRADE_SCRIPT=flow/lib/timing_view.tcl \
	  $(G_OPENROAD) flow/g1333/run.tcl)

$(G_PART)/views/sfb_part.lef $(G_PART)/views/sfb_part.v $(G_PART)/views/sfb_part.sdc &: $(G_PART)/views.stamp
	$(call run,$(G_PART)/logs/abstract.log,env BLOCK=sfb_part_g1333 GRADE_SCRIPT=flow/lib/abstract_view.tcl \
	  $(G_OPENROAD) flow/g1333/run.tcl)

# top
G_TOP := build/sfb_top_g1333
G_TOP_THREADS ?= 10
G_TOP_OPENROAD := openroad -no_init -threads $(G_TOP_THREADS) -exit
G_TOP_RTL := $(G_PART_RTL) $(addprefix $(G_SRC)/,$(filter-out $(PART_RTL),$(TOP_RTL)))
G_TOP_SETUP := flow/sfb_top/setup.tcl flow/sfb_top_g1333/setup.tcl
G_TOP_SDC := flow/sfb_top_g1333/func.sdc flow/sfb_top_g1333/shift.sdc
G_TOP_PART_VIEWS := $(G_PART)/views/sfb_part.lef $(foreach corner,slow typical fast,$(G_PART)/views/sfb_part_$(corner).lib)
G_TOP_COMMON := $(G_TOP_PART_VIEWS) $(FLOW_LIB) $(G_RUN) $(G_TOP_SETUP) $(G_TOP_SDC)
G_TOP_VIEW_FILES := $(G_TOP)/views/sfb_top.lef $(G_TOP)/views/sfb_top.v $(G_TOP)/views/sfb_top.sdc \
  $(foreach corner,slow typical fast,$(G_TOP)/views/sfb_top_$(corner).lib)

g_top = $(wildcard flow/sfb_top_g1333/$(1)) flow/sfb_top/$(1)
g_top_stage = $(call run,$(1),env GRADE_SCRIPT=$(2) $(G_TOP_OPENROAD) flow/g1333/run.tcl)

.PHONY: synth-top-g1333 floorplan-top-g1333 place-top-g1333 cts-top-g1333 global-route-top-g1333 \
  route-top-g1333 final-top-g1333 views-top-g1333

synth-top-g1333: $(G_TOP)/synth.v
floorplan-top-g1333: $(G_TOP)/floorplan.odb
place-top-g1333: $(G_TOP)/place.odb
cts-top-g1333: $(G_TOP)/cts.odb
global-route-top-g1333: $(G_TOP)/global_route.odb
route-top-g1333: $(G_TOP)/route_clean.odb
final-top-g1333: $(G_TOP)/final.gds
views-top-g1333: $(G_TOP_VIEW_FILES)

# The partition is a black box, from its slow view once that exists and from its ports before.
$(G_TOP)/synth.stamp: $(G_SRC)/patched FORCE
	$(call stamp,$(G_TOP_RTL) flow/synth.tcl flow/lib/platform.tcl $(G_TOP_SETUP) \
	  $(wildcard $(G_PART)/views/sfb_part_slow.lib),$(G_TOP_RTL))

$(G_TOP)/synth.v: $(G_TOP)/synth.stamp
	$(call run,$(G_TOP)/logs/synth.log,env BLOCK=sfb_top_g1333 RTL_FILES="$(G_TOP_RTL)" yosys -c flow/synth.tcl)

$(G_TOP)/floorplan.stamp: $(G_TOP)/synth.v $(G_TOP_PART_VIEWS) FORCE
	$(call stamp,$(G_TOP)/synth.v $(G_TOP_COMMON) $(call g_top,floorplan.tcl) $(call g_top,pdn.tcl))

$(G_TOP)/floorplan.odb: $(G_TOP)/floorplan.stamp
	$(call g_top_stage,$(G_TOP)/logs/floorplan.log,flow/sfb_top/floorplan.tcl)

$(G_TOP)/place.stamp: $(G_TOP)/floorplan.odb FORCE
	$(call stamp,$(G_TOP)/floorplan.odb $(G_TOP_COMMON) $(call g_top,place.tcl))

$(G_TOP)/place.odb: $(G_TOP)/place.stamp
	$(call g_top_stage,$(G_TOP)/logs/place.log,flow/sfb_top/place.tcl)

$(G_TOP)/cts.stamp: $(G_TOP)/place.odb FORCE
	$(call stamp,$(G_TOP)/place.odb $(G_TOP_COMMON) $(call g_top,ports.tcl) $(call g_top,clock.tcl))

$(G_TOP)/cts.odb: $(G_TOP)/cts.stamp
	$(call g_top_stage,$(G_TOP)/logs/cts.log,flow/sfb_top/clock.tcl)

$(G_TOP)/global_route.stamp: $(G_TOP)/cts.odb FORCE
	$(call stamp,$(G_TOP)/cts.odb $(G_TOP_COMMON) $(call g_top,global_route.tcl))

$(G_TOP)/global_route.odb: $(G_TOP)/global_route.stamp
	$(call g_top_stage,$(G_TOP)/logs/global_route.log,flow/sfb_top/global_route.tcl)

$(G_TOP)/route.stamp: $(G_TOP)/global_route.odb FORCE
	$(call stamp,$(G_TOP)/global_route.odb $(G_TOP_COMMON) $(call g_top,route.tcl))

$(G_TOP)/route.odb: $(G_TOP)/route.stamp
	$(call g_top_stage,$(G_TOP)/logs/route.log,flow/sfb_top/route.tcl)

$(G_TOP)/route_clean.stamp: $(G_TOP)/route.odb FORCE
	$(call stamp,$(G_TOP)/route.odb $(G_TOP)/reports/route_drc.rpt $(G_TOP_COMMON) $(call g_top,route_clean.tcl))

$(G_TOP)/route_clean.odb: $(G_TOP)/route_clean.stamp
	$(call g_top_stage,$(G_TOP)/logs/route_clean.log,flow/sfb_top/route_clean.tcl)

$(G_TOP)/eco.stamp: $(G_TOP)/route_clean.odb FORCE
	$(call stamp,$(G_TOP)/route_clean.odb $(G_TOP_COMMON) flow/lib/eco.tcl $(wildcard flow/g1333/eco.tcl))

$(G_TOP)/eco_swaps.txt: $(G_TOP)/eco.stamp
	$(call run,$(G_TOP)/logs/eco.log,env BLOCK=sfb_top_g1333 GRADE_SCRIPT=$(firstword $(wildcard flow/g1333/eco.tcl) \
	  flow/lib/eco.tcl) $(G_TOP_OPENROAD) flow/g1333/run.tcl)

$(G_TOP)/final.stamp: $(G_TOP)/route_clean.odb $(G_TOP)/eco_swaps.txt FORCE
	$(call stamp,$(G_TOP)/route_clean.odb $(G_TOP)/eco_swaps.txt $(G_TOP_COMMON) flow/lib/threshold_swaps.tcl \
	  $(call g_top,final.tcl))

$(G_TOP)/final.odb $(G_TOP)/final.def $(G_TOP)/final.v $(G_TOP)/final.spef &: $(G_TOP)/final.stamp
	$(call g_top_stage,$(G_TOP)/logs/final.log,flow/sfb_top/final.tcl)

$(G_TOP)/gds.stamp: $(G_TOP)/final.def $(G_PART)/final.gds FORCE
	$(call stamp,$(G_TOP)/final.def $(G_PART)/final.gds $(G_TOP_COMMON) $(call g_top,gds.tcl))

$(G_TOP)/final.gds: $(G_TOP)/gds.stamp
	$(call run,$(G_TOP)/logs/gds.log,env BLOCK=sfb_top_g1333 GRADE_SCRIPT=flow/sfb_top/gds.tcl $(G_TOP_OPENROAD) \
	  flow/g1333/run.tcl)

$(G_TOP)/views.stamp: $(G_TOP)/final.odb FORCE
	$(call stamp,$(G_TOP)/final.odb $(G_TOP)/final.spef $(G_TOP_COMMON) $(VIEW_SCRIPTS))

$(G_TOP)/views/sfb_top_%.lib: $(G_TOP)/views.stamp
	$(call run,$(G_TOP)/logs/views_$*.log,env BLOCK=sfb_top_g1333 CORNER=$* GRADE_SCRIPT=flow/lib/timing_view.tcl \
	  $(G_TOP_OPENROAD) flow/g1333/run.tcl)

$(G_TOP)/views/sfb_top.lef $(G_TOP)/views/sfb_top.v $(G_TOP)/views/sfb_top.sdc &: $(G_TOP)/views.stamp
	$(call run,$(G_TOP)/logs/abstract.log,env BLOCK=sfb_top_g1333 GRADE_SCRIPT=flow/lib/abstract_view.tcl \
	  $(G_TOP_OPENROAD) flow/g1333/run.tcl)

# sign-off, hand-off and release
.PHONY: signoff-part-g1333 signoff-top-g1333 handoff-g1333 g1333 release-g1333

signoff-part-g1333: final-part-g1333 views-part-g1333 $(G_PART)/synth.v $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_part_g1333.toml -j $(SIGNOFF_JOBS)

signoff-top-g1333: final-top-g1333 views-part-g1333 $(G_TOP)/synth.v $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_top_g1333.toml -j $(SIGNOFF_JOBS)

G_HANDOFF_FILES := sfb_part_g1333:$(G_PART_VIEW_FILES) $(G_PART)/final.gds $(G_PART)/final.v $(G_PART)/final.spef \
  sfb_top_g1333:$(G_TOP_VIEW_FILES) $(G_TOP)/final.gds $(G_TOP)/final.v $(G_TOP)/final.spef

handoff-g1333: $(subst sfb_part_g1333:,,$(subst sfb_top_g1333:,,$(G_HANDOFF_FILES)))
	@folder=""; for entry in $(G_HANDOFF_FILES); do \
	  case $$entry in *:*) folder=$(HANDOFF)/$${entry%%:*}; entry=$${entry#*:}; rm -rf $$folder; mkdir -p $$folder;; esac; \
	  cp $$entry $$folder/; \
	done
	@for folder in $(HANDOFF)/sfb_part_g1333 $(HANDOFF)/sfb_top_g1333; do echo "$$folder: $$(ls $$folder | tr '\n' ' ')"; done

# The grade from its sources: both levels to GDS, the sign-off run of each, the project's checks on
# the signed layouts and their damaged inputs, and the hand-off views. A failed step does not stop
# the later ones, and is listed in build/g1333_failed.txt.
G_STEPS := final-part-g1333 views-part-g1333 signoff-part-g1333 final-top-g1333 views-top-g1333 signoff-top-g1333 \
  checks-g1333 test-checks-g1333 handoff-g1333
G_FAILED := build/g1333_failed.txt

g1333:
	@mkdir -p build; : > $(G_FAILED); \
	for step in $(G_STEPS); do \
	  echo "g1333: $$step started $$(date -u +%H:%M:%S)"; \
	  $(MAKE) --no-print-directory $$step || echo $$step >> $(G_FAILED); \
	done; \
	failed=$$(tr '\n' ' ' < $(G_FAILED)); \
	if [ -n "$$failed" ]; then echo "g1333: failed: $$failed"; exit 1; fi; \
	echo "g1333: every step ran $$(date -u +%H:%M:%S), see each step's verdict above"

release-g1333: final-part-g1333 views-part-g1333 final-top-g1333 $(G_PART)/synth.v $(G_TOP)/synth.v $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_part_g1333.toml --release -j 8
	signoff run signoff/sfb_top_g1333.toml --release -j 8

# 750 ps budget of release 1.0's partition, with threshold swaps in the session only. It reads a
# finished partition and builds nothing, so a missing database fails here instead of being built.
BUDGET_BUILD ?= $(PART)
BUDGET_SDC ?= flow/sfb_part_g1333/func.sdc
BUDGET_LOG := $(G_PART)/logs/budget.log

.PHONY: budget-g1333

budget-g1333:
	@for file in $(BUDGET_BUILD)/final.odb $(BUDGET_BUILD)/final.spef $(BUDGET_SDC); do \
	  if [ ! -f $$file ]; then echo "budget-g1333: $$file is missing (release 1.0's partition is built by make final-part)"; \
	    exit 1; fi; \
	done
	@mkdir -p $(dir $(BUDGET_LOG))
	$(call run,$(BUDGET_LOG),env BUDGET_BUILD=$(BUDGET_BUILD) BUDGET_SDC=$(BUDGET_SDC) openroad -no_init -threads 2 \
	  -exit flow/g1333/budget.tcl)
	@grep "^budget:" $(BUDGET_LOG)

# layout pictures of both grade levels, from their GDS files as they stand
.PHONY: pictures-g1333

pictures-g1333:
	@mkdir -p $(PICTURES)/logs
	$(call picture,$(G_PART)/final.gds,$(PICTURES)/sfb_part_g1333_final.png)
	$(call picture,$(G_TOP)/final.gds,$(PICTURES)/sfb_top_g1333_die.png)
