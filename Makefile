# Stages rebuild when the content of their inputs changes. Each stage has a stamp file that
# holds the hashes of its inputs and is rewritten only when they differ.

SHELL := /bin/bash
OPENROAD := openroad -no_init -threads 8 -exit
export QT_QPA_PLATFORM := offscreen

PART := build/sfb_part
PART_RTL := rtl/sfb_pkg.sv rtl/sfb_bin_ram.sv rtl/sfb_bin_pipe.sv rtl/sfb_hash.sv rtl/sfb_draw.sv \
  rtl/sfb_bucket.sv rtl/sfb_decide.sv rtl/sfb_part_regs.sv rtl/sfb_part_control.sv rtl/sfb_part.sv
FLOW_LIB := flow/lib/platform.tcl flow/lib/flow.tcl flow/lib/checks.tcl flow/lib/scan.tcl
PART_SDC := flow/sfb_part/func.sdc flow/sfb_part/shift.sdc

.PHONY: synth-part floorplan-part global-place-part place-part ci-place test-ci-checks early-part ci FORCE

synth-part: $(PART)/synth.v
floorplan-part: $(PART)/floorplan.odb
global-place-part: $(PART)/global_place.odb
place-part: $(PART)/place.odb
ci: ci-place test-ci-checks early-part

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

ci-place: $(PART)/global_place.odb
	$(call run,$(PART)/logs/ci_place.log,env BLOCK=sfb_part STAGE=global_place $(OPENROAD) flow/ci_checks.tcl)
	@tail -6 $(PART)/logs/ci_place.log

early-part: $(PART)/global_place.odb
	signoff run signoff/sfb_part.toml --early $(PART)/global_place.odb

# each damaged case must fail its check with the given message
CI_CASES := ci_unmatched_constraint=do.not.exist ci_unclocked_flop=unconstrained.endpoints \
  ci_macro_outside=outside.the.core ci_unconnected_supply=unconnected.supply.pin

test-ci-checks: $(PART)/global_place.odb
	@for entry in $(CI_CASES); do \
	  name=$${entry%%=*}; message=$${entry#*=}; log=$(PART)/logs/$$name.log; \
	  if env BLOCK=sfb_part STAGE=global_place CI_CASE=tests/cases/$$name.tcl $(OPENROAD) flow/ci_checks.tcl > $$log 2>&1; then \
	    echo "$$name: the checks passed a damaged design"; exit 1; \
	  elif ! grep -q "$$message" $$log; then \
	    echo "$$name: failed without the expected message"; tail -5 $$log; exit 1; \
	  else \
	    echo "$$name: failed as expected"; \
	  fi; \
	done

include flow/sfb_top/top.mk
