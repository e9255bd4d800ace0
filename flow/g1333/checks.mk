G_CHECKS := check-floorplan-g1333 check-scan-g1333 check-x-g1333 check-slvt-g1333 check-insertion-g1333 \
  check-flat-g1333 test-checks-g1333

.PHONY: checks-g1333 $(G_CHECKS)

# each check as a make of its own, so that a failed one does not stop the others
checks-g1333:
	@failed=""; \
	for check in $(G_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-g1333: failed:$$failed"; exit 1; fi

# floorplan targets, in the partition's window from its setup
check-floorplan-g1333: $(G_PART)/place.odb
	$(call floorplan_levels,sfb_part_g1333 $(if $(wildcard $(G_TOP)/place.odb),sfb_top_g1333),$(G_TOP)/place.odb)

# chains on the final databases, the top's 20 through the grade partition's routed netlist
check-scan-g1333: $(G_PART)/final.odb $(G_PART)/final.v
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/scan_part_g1333.log,python3 checks/scan_shift.py --top sfb_part --odb $(G_PART)/final.odb \
	  --chains $(G_PART)/scan_chains.txt --model sim/fakeregfile_128x64.sv --work $(CHECKS)/scan_part_g1333)
	@grep "^chain\|^scan_shift: [0-9]" $(CHECKS)/logs/scan_part_g1333.log
ifeq ($(wildcard $(G_TOP)/final.odb),)
	@echo "scan_shift: $(G_TOP)/final.odb does not exist yet, so the grade top's 20 chains were not shifted"
else
	$(call run,$(CHECKS)/logs/scan_top_g1333.log,python3 checks/scan_shift.py --top sfb_top --odb $(G_TOP)/final.odb \
	  --chains $(G_TOP)/scan_chains.txt --block-chains $(G_PART)/scan_chains.txt --copies 4 \
	  --netlist $(G_PART)/final.v --model sim/fakeregfile_128x64.sv --clock clk --clock hclk \
	  --work $(CHECKS)/scan_top_g1333)
	@grep "^chain\|^scan_shift: [0-9]" $(CHECKS)/logs/scan_top_g1333.log
endif

# The grade is simulated at gate level, because iverilog does not compile the patched
# $(G_SRC)/rtl/sfb_match.sv. Each level's routed netlist is taken once it exists, its
# synthesized one until then. The netlists are no prerequisites, so that the check never
# starts a stage of the grade.
G_X_NETLISTS := $(foreach level,$(G_TOP) $(G_PART),$(firstword $(wildcard $(level)/final.v) $(level)/synth.v))
G_X := python3 checks/x_after_reset.py --design signoff/sfb_top_g1333.design.json $(addprefix --netlist ,$(G_X_NETLISTS))

check-x-g1333:
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/x_after_reset_g1333.log,$(G_X) --work $(CHECKS)/x_after_reset_g1333)
	@grep "^x_after_reset:" $(CHECKS)/logs/x_after_reset_g1333.log
	@for netlist in $(filter %/synth.v,$(G_X_NETLISTS)); do \
	  echo "x_after_reset: $${netlist%synth.v}final.v does not exist yet, so $$netlist was simulated"; \
	done

check-slvt-g1333: $(G_PART)/final.odb
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/slvt_part_g1333.log,env DB=$(G_PART)/final.odb $(CHECK_OPENROAD) checks/slvt_share.tcl)
	@grep "^slvt:" $(CHECKS)/logs/slvt_part_g1333.log
ifeq ($(wildcard $(G_TOP)/final.odb),)
	@echo "slvt: $(G_TOP)/final.odb does not exist yet, so the grade's top was not counted"
else
	$(call run,$(CHECKS)/logs/slvt_top_g1333.log,env DB=$(G_TOP)/final.odb $(CHECK_OPENROAD) checks/slvt_share.tcl)
	@grep "^slvt:" $(CHECKS)/logs/slvt_top_g1333.log
endif

# flat checks on the signed runs sfb_part_g1333 and sfb_top_g1333
# The grade's func.sdc is a prerequisite because a mode missing from SDC_DIR is read from
# release 1.0's folder, which would time func at 833 ps.
G_FLAT_SDC := SDC_DIR=flow/sfb_top_g1333

check-insertion-g1333: flow/sfb_top_g1333/func.sdc
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/insertion_g1333.log,env RUN_SUFFIX=_g1333 $(G_FLAT_SDC) $(CHECK_STA) checks/insertion_delay.tcl)
	@grep "^flat:\|^insertion:" $(CHECKS)/logs/insertion_g1333.log

check-flat-g1333: flow/sfb_top_g1333/func.sdc
	$(call flat_timing,_g1333,$(G_FLAT_SDC))

# the grade's floorplan window and gate-level reset on bad inputs from tests/cases
test-checks-g1333: $(G_PART)/place.odb
	@mkdir -p $(CHECKS)/logs
	$(call expect_failure,floorplan_cells_added,utilization: MISSED.*sfb_part_g1333/setup.tcl,\
	  env BLOCK=sfb_part_g1333 STAGE=place CHECK_CASE=tests/cases/floorplan_cells_added.tcl $(CHECK_OPENROAD) \
	  checks/floorplan_targets.tcl)
	$(call expect_failure,x_reset_never_applied_g1333,unknown after reset,\
	  $(G_X) --case tests/cases/x_reset_never_applied.args --work $(CHECKS)/x_reset_never_applied_g1333)
