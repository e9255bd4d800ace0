# Stages rebuild when the content of their inputs changes. Each stage has a stamp file that
# holds the hashes of its inputs and is rewritten only when they differ.

SHELL := /bin/bash
OPENROAD := openroad -no_init -threads 8 -exit
export QT_QPA_PLATFORM := offscreen

PART := build/sfb_part
PART_RTL := rtl/sfb_pkg.sv rtl/sfb_bin_ram.sv rtl/sfb_bin_pipe.sv rtl/sfb_hash.sv rtl/sfb_draw.sv \
  rtl/sfb_bucket.sv rtl/sfb_decide.sv rtl/sfb_part_regs.sv rtl/sfb_part_control.sv rtl/sfb_part.sv
FLOW_LIB := flow/lib/platform.tcl flow/lib/flow.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/views.tcl
PART_SDC := flow/sfb_part/func.sdc flow/sfb_part/shift.sdc
PART_VIEW_FILES := $(PART)/views/sfb_part.lef $(PART)/views/sfb_part.v $(PART)/views/sfb_part.sdc \
  $(PART)/views/sfb_part_slow.lib $(PART)/views/sfb_part_typical.lib $(PART)/views/sfb_part_fast.lib
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_POWER_VIEW := build/views/fakeregfile_128x64.lib
SIGNOFF_JOBS ?= 8

.PHONY: synth-part floorplan-part global-place-part place-part cts-part global-route-part route-part \
  final-part views-part signoff-part ci-place test-ci-checks early-part ci FORCE

synth-part: $(PART)/synth.v
floorplan-part: $(PART)/floorplan.odb
global-place-part: $(PART)/global_place.odb
place-part: $(PART)/place.odb
cts-part: $(PART)/cts.odb
global-route-part: $(PART)/global_route.odb
route-part: $(PART)/route.odb
final-part: $(PART)/final.gds $(PART)/reports/power.rpt
views-part: $(PART_VIEW_FILES)


# $(call stamp,files,words): hashes of the files and the words, written to $@ when changed
define stamp
	@mkdir -p $(@D) $(@D)/logs
	@{ sha256sum $(1) && echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# $(call run,log,command): run a stage, keep its log, show the log's end when it fails
define run
	@echo "$(notdir $(1)): $(2)"
	@$(2) > $(1) 2>&1 || { tail -40 $(1); exit 1; }
endef

# partition
$(PART)/synth.stamp: FORCE
	$(call stamp,$(PART_RTL) flow/synth.tcl flow/lib/platform.tcl flow/sfb_part/setup.tcl,$(PART_RTL))

$(PART)/synth.v: $(PART)/synth.stamp
	$(call run,$(PART)/logs/synth.log,env BLOCK=sfb_part RTL_FILES="$(PART_RTL)" yosys -c flow/synth.tcl)

$(PART)/floorplan.stamp: $(PART)/synth.v FORCE
	$(call stamp,$(PART)/synth.v $(FLOW_LIB) $(PART_SDC) flow/sfb_part/setup.tcl flow/sfb_part/floorplan.tcl flow/sfb_part/pdn.tcl)

$(PART)/floorplan.odb: $(PART)/floorplan.stamp
	$(call run,$(PART)/logs/floorplan.log,$(OPENROAD) flow/sfb_part/floorplan.tcl)

$(PART)/global_place.stamp: $(PART)/floorplan.odb FORCE
	$(call stamp,$(PART)/floorplan.odb $(FLOW_LIB) $(PART_SDC) flow/sfb_part/setup.tcl flow/sfb_part/global_place.tcl)

$(PART)/global_place.odb: $(PART)/global_place.stamp
	$(call run,$(PART)/logs/global_place.log,$(OPENROAD) flow/sfb_part/global_place.tcl)

$(PART)/place.stamp: $(PART)/global_place.odb FORCE
	$(call stamp,$(PART)/global_place.odb $(FLOW_LIB) $(PART_SDC) flow/sfb_part/setup.tcl flow/sfb_part/place.tcl)

$(PART)/place.odb: $(PART)/place.stamp
	$(call run,$(PART)/logs/place.log,$(OPENROAD) flow/sfb_part/place.tcl)

$(PART)/cts.stamp: $(PART)/place.odb FORCE
	$(call stamp,$(PART)/place.odb $(FLOW_LIB) flow/lib/clock.tcl $(PART_SDC) flow/sfb_part/setup.tcl flow/sfb_part/repair.tcl \
	  flow/sfb_part/cts.tcl)

$(PART)/cts.odb: $(PART)/cts.stamp
	$(call run,$(PART)/logs/cts.log,$(OPENROAD) flow/sfb_part/cts.tcl)

$(PART)/global_route.stamp: $(PART)/cts.odb FORCE
	$(call stamp,$(PART)/cts.odb $(FLOW_LIB) $(PART_SDC) flow/sfb_part/setup.tcl flow/sfb_part/repair.tcl flow/sfb_part/global_route.tcl)

$(PART)/global_route.odb: $(PART)/global_route.stamp
	$(call run,$(PART)/logs/global_route.log,$(OPENROAD) flow/sfb_part/global_route.tcl)

$(PART)/route.stamp: $(PART)/global_route.odb FORCE
	$(call stamp,$(PART)/global_route.odb $(FLOW_LIB) $(PART_SDC) flow/sfb_part/setup.tcl flow/sfb_part/route.tcl)

$(PART)/route.odb: $(PART)/route.stamp
	$(call run,$(PART)/logs/route.log,$(OPENROAD) flow/sfb_part/route.tcl)

# timing ECO on the routed database, by threshold swaps that the final stage applies
$(PART)/eco.stamp: $(PART)/route.odb FORCE
	$(call stamp,$(PART)/route.odb $(FLOW_LIB) $(PART_SDC) flow/sfb_part/setup.tcl flow/lib/eco.tcl)

$(PART)/eco_swaps.txt: $(PART)/eco.stamp
	$(call run,$(PART)/logs/eco.log,env BLOCK=sfb_part $(OPENROAD) flow/lib/eco.tcl)

$(PART)/final.stamp: $(PART)/route.odb $(PART)/eco_swaps.txt FORCE
	$(call stamp,$(PART)/route.odb $(PART)/eco_swaps.txt $(FLOW_LIB) flow/lib/clock.tcl flow/lib/signoff_report.tcl \
	  flow/lib/threshold_swaps.tcl $(PART_SDC) flow/sfb_part/setup.tcl flow/sfb_part/final.tcl)

$(PART)/final.odb $(PART)/final.def $(PART)/final.v $(PART)/final.spef &: $(PART)/final.stamp
	$(call run,$(PART)/logs/final.log,$(OPENROAD) flow/sfb_part/final.tcl)

# The fakeregfile has no layout, and stays an empty cell in the GDS.
$(PART)/final.gds: $(PART)/final.def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PART)/klayout.lyt --reference-dir $(PART) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	$(call run,$(PART)/logs/gds.log,env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=sfb_part \
	  -rd in_def=$(PART)/final.def -rd tech_file=$(PART)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds" \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

$(SRAM_POWER_VIEW): flow/scripts/sram_power_view.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
	tclsh flow/scripts/sram_power_view.tcl $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $@

$(PART)/reports/power.rpt: $(PART)/final.stamp $(SRAM_POWER_VIEW) flow/sfb_part/power.tcl
	$(call run,$(PART)/logs/power.log,$(OPENROAD) flow/sfb_part/power.tcl)

# views for the top, each Liberty view in a session with its corner alone
VIEW_SCRIPTS := flow/lib/timing_view.tcl flow/lib/abstract_view.tcl

$(PART)/views.stamp: $(PART)/final.odb FORCE
	$(call stamp,$(PART)/final.odb $(PART)/final.spef $(FLOW_LIB) $(PART_SDC) flow/sfb_part/setup.tcl $(VIEW_SCRIPTS))

$(PART)/views/sfb_part_%.lib: $(PART)/views.stamp
	$(call run,$(PART)/logs/views_$*.log,env BLOCK=sfb_part CORNER=$* $(OPENROAD) flow/lib/timing_view.tcl)

$(PART)/views/sfb_part.lef $(PART)/views/sfb_part.v $(PART)/views/sfb_part.sdc &: $(PART)/views.stamp
	$(call run,$(PART)/logs/abstract.log,env BLOCK=sfb_part $(OPENROAD) flow/lib/abstract_view.tcl)

signoff-part: final-part views-part $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_part.toml -j $(SIGNOFF_JOBS)

ci-place: $(PART)/global_place.odb
	$(call run,$(PART)/logs/ci_place.log,env BLOCK=sfb_part STAGE=global_place $(OPENROAD) flow/ci_checks.tcl)
	@tail -6 $(PART)/logs/ci_place.log

early-part: $(PART)/global_place.odb
	signoff run signoff/sfb_part.toml --early $(PART)/global_place.odb

# $(call expect_failures,cases,log folder,command): each case name=message damages the design by
# tests/cases/name.tcl, and the command must then fail with the message
define expect_failures
	@for entry in $(1); do \
	  name=$${entry%%=*}; message=$${entry#*=}; log=$(2)/$$name.log; \
	  if env CI_CASE=tests/cases/$$name.tcl $(3) > $$log 2>&1; then \
	    echo "$$name: the checks passed a damaged design"; exit 1; \
	  elif ! grep -q "$$message" $$log; then \
	    echo "$$name: failed without the expected message"; tail -5 $$log; exit 1; \
	  else \
	    echo "$$name: failed as expected"; \
	  fi; \
	done
endef

CI_CASES := ci_unmatched_constraint=do.not.exist ci_unclocked_flop=unconstrained.endpoints \
  ci_macro_outside=outside.the.core ci_unconnected_supply=unconnected.supply.pin

test-ci-checks: $(PART)/global_place.odb
	$(call expect_failures,$(CI_CASES),$(PART)/logs,env BLOCK=sfb_part STAGE=global_place $(OPENROAD) flow/ci_checks.tcl)

include flow/sfb_top/top.mk
include checks/checks.mk
include flow/ci.mk
include flow/pictures.mk
include flow/sfb_part_eco/eco.mk
include flow/sfb_top_eco/eco.mk

# hand-off views of both levels, for the frozen design and the signature-match ECO
HANDOFF := build/handoff
HANDOFF_FILES := sfb_part:$(PART_VIEW_FILES) $(PART)/final.gds $(PART)/final.v $(PART)/final.spef \
  sfb_top:$(TOP_VIEW_FILES) $(TOP)/final.gds $(TOP)/final.v $(TOP)/final.spef \
  sfb_part_eco:$(ECO_VIEW_FILES) $(ECO)/final.gds $(ECO)/final.v $(ECO)/final.spef \
  sfb_top_eco:$(TOP_ECO_VIEW_FILES) $(TOP_ECO)/final.gds $(TOP_ECO)/final.v $(TOP_ECO)/final.spef

.PHONY: handoff signoff release

handoff: $(subst sfb_part:,,$(subst sfb_top:,,$(subst sfb_part_eco:,,$(subst sfb_top_eco:,,$(HANDOFF_FILES)))))
	@rm -rf $(HANDOFF)
	@folder=""; for entry in $(HANDOFF_FILES); do \
	  case $$entry in *:*) folder=$(HANDOFF)/$${entry%%:*}; entry=$${entry#*:}; mkdir -p $$folder;; esac; \
	  cp $$entry $$folder/; \
	done
	@for folder in $(HANDOFF)/*; do echo "$$folder: $$(ls $$folder | tr '\n' ' ')"; done

# release bars at each level of the ECO, the design that is released
release: eco-src synth-part-eco final-part-eco views-part-eco final-top-eco $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_part_eco.toml --release -j 8
	signoff run signoff/sfb_top_eco.toml --release -j 8

# Both levels from their sources, sign-off of each, the project's own checks on the signed
# layouts, the same for the ECO, the hand-off views and the release bars. Each step is a make of
# its own, so that the top is built on the partition's views once these exist. A failed step
# does not stop the later ones. The frozen partition comes first, since both lanes start from
# it. Then the frozen design's steps run beside the ECO partition's layout stages, which take
# most of the time: the ECO's ECO_THREADS at the partition, the frozen lane's sign-off runs with
# SIGNOFF_LANE_JOBS jobs and its top stages at their own four threads. The ECO's sign-off at the
# top, its checks, the hand-off and the release follow once both lanes have ended.
SIGNOFF_FIRST_STEPS := final-part views-part $(SRAM_POWER_VIEW)
SIGNOFF_FROZEN_STEPS := signoff-part signoff-top check-floorplan check-scan check-x check-slvt check-insertion \
  check-flat test-checks
SIGNOFF_ECO_STEPS := final-part-eco views-part-eco signoff-part-eco
SIGNOFF_LATE_STEPS := signoff-top-eco check-scan-part-eco check-scan-eco check-x-eco check-slvt-eco \
  check-insertion-eco check-flat-eco test-checks-eco handoff release
SIGNOFF_LANE_JOBS ?= 7
SIGNOFF_FAILED := build/signoff_failed.txt

# $(call signoff_steps,steps,make arguments): each step as a make of its own, a failed one listed
define signoff_steps
for step in $(1); do \
  echo "signoff: $$step started $$(date -u +%H:%M:%S)"; \
  $(MAKE) --no-print-directory $(2) $$step || echo $$step >> $(SIGNOFF_FAILED); \
done
endef

signoff:
	@mkdir -p build; : > $(SIGNOFF_FAILED); \
	$(call signoff_steps,$(SIGNOFF_FIRST_STEPS)); \
	{ $(call signoff_steps,$(SIGNOFF_ECO_STEPS)); } 2>&1 | sed -u 's/^/[eco] /' & \
	{ $(call signoff_steps,$(SIGNOFF_FROZEN_STEPS),SIGNOFF_JOBS=$(SIGNOFF_LANE_JOBS)); } 2>&1 | sed -u 's/^/[frozen] /'; \
	wait; \
	$(call signoff_steps,$(SIGNOFF_LATE_STEPS)); \
	failed=$$(tr '\n' ' ' < $(SIGNOFF_FAILED)); \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step ran $$(date -u +%H:%M:%S), see each step's verdict above"
