CHECKS := build/checks
CHECK_OPENROAD := timeout 1800 openroad -no_init -threads 2 -exit
CHECK_STA := timeout 3600 sta -no_init -threads 2 -exit
FLAT_MODES := func shift
FLAT_CORNERS := slow fast

.PHONY: check-floorplan check-scan check-x check-slvt check-insertion check-flat test-checks check-flat-eco \
  check-insertion-eco check-slvt-eco check-scan-eco check-x-eco test-checks-eco

# $(call floorplan_levels,levels,top database): each level's placed database against its
# targets, and a note when the top's does not exist yet
define floorplan_levels
	@mkdir -p $(CHECKS)/logs
	@failed=0; \
	for level in $(1); do \
	  log=$(CHECKS)/logs/floorplan_$$level.log; \
	  env BLOCK=$$level STAGE=place $(CHECK_OPENROAD) checks/floorplan_targets.tcl > $$log 2>&1 || failed=1; \
	  grep "^floorplan:\|^Error" $$log || { echo "floorplan: $$level gave no result, see $$log"; failed=1; }; \
	done; \
	$(if $(wildcard $(2)),,echo "floorplan: $(2) does not exist yet, so the top was not checked";) \
	exit $$failed
endef

# floorplan targets, of the top too once it is placed
check-floorplan: $(PART)/place.odb
	$(call floorplan_levels,sfb_part $(if $(wildcard $(TOP)/place.odb),sfb_top),$(TOP)/place.odb)

# Chains are shifted on the final databases, after clock tree, hold repair and the timing ECO.
# The top's 20 are shifted once it is routed, through the routed partition's netlist.
check-scan: $(PART)/final.odb $(PART)/final.v
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/scan_part.log,python3 checks/scan_shift.py --top sfb_part --odb $(PART)/final.odb \
	  --chains $(PART)/scan_chains.txt --model sim/fakeregfile_128x64.sv --work $(CHECKS)/scan_part)
	@grep "^chain\|^scan_shift: [0-9]" $(CHECKS)/logs/scan_part.log
ifeq ($(wildcard $(TOP)/final.odb),)
	@echo "scan_shift: $(TOP)/final.odb does not exist yet, so the top's 20 chains were not shifted"
else
	$(call run,$(CHECKS)/logs/scan_top.log,python3 checks/scan_shift.py --top sfb_top --odb $(TOP)/final.odb \
	  --chains $(TOP)/scan_chains.txt --block-chains $(PART)/scan_chains.txt --copies 4 \
	  --netlist $(PART)/final.v --model sim/fakeregfile_128x64.sv --clock clk --clock hclk \
	  --work $(CHECKS)/scan_top)
	@grep "^chain\|^scan_shift: [0-9]" $(CHECKS)/logs/scan_top.log
endif

check-x:
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/x_after_reset.log,python3 checks/x_after_reset.py --work $(CHECKS)/x_after_reset)
	@grep "^x_after_reset:" $(CHECKS)/logs/x_after_reset.log

# each level's routed layout, the top's once it exists
check-slvt: $(PART)/final.odb
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/slvt_part.log,env DB=$(PART)/final.odb $(CHECK_OPENROAD) checks/slvt_share.tcl)
	@grep "^slvt:" $(CHECKS)/logs/slvt_part.log
ifeq ($(wildcard $(TOP)/final.odb),)
	@echo "slvt: $(TOP)/final.odb does not exist yet, so the top was not counted"
else
	$(call run,$(CHECKS)/logs/slvt_top.log,env DB=$(TOP)/final.odb $(CHECK_OPENROAD) checks/slvt_share.tcl)
	@grep "^slvt:" $(CHECKS)/logs/slvt_top.log
endif

# Both levels must be routed and signed first.
check-insertion:
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/insertion.log,$(CHECK_STA) checks/insertion_delay.tcl)
	@grep "^flat:\|^insertion:" $(CHECKS)/logs/insertion.log

# $(call flat_timing,run suffix,settings): every mode at each corner on the signed runs of both
# levels, with further environment settings if given
define flat_timing
	@mkdir -p $(CHECKS)/logs
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    log=$(CHECKS)/logs/flat$(1)_$${mode}_$$corner.log; \
	    env RUN_SUFFIX=$(1) $(2) MODE=$$mode CORNER=$$corner $(CHECK_STA) checks/flat_timing.tcl > $$log 2>&1 || failed=1; \
	    grep "^flat: .*: \|^Error" $$log || { echo "flat: $$mode $$corner gave no result, see $$log"; failed=1; }; \
	  done; \
	done; \
	exit $$failed
endef

check-flat:
	$(call flat_timing,)

# the same on the signature-match ECO's signed runs, sfb_top_eco and sfb_part_eco
check-flat-eco:
	$(call flat_timing,_eco)

check-insertion-eco:
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/insertion_eco.log,env RUN_SUFFIX=_eco $(CHECK_STA) checks/insertion_delay.tcl)
	@grep "^flat:\|^insertion:" $(CHECKS)/logs/insertion_eco.log

check-slvt-eco: build/sfb_part_eco/final.odb build/sfb_top_eco/final.odb
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/slvt_part_eco.log,env DB=build/sfb_part_eco/final.odb $(CHECK_OPENROAD) checks/slvt_share.tcl)
	@grep "^slvt:" $(CHECKS)/logs/slvt_part_eco.log
	$(call run,$(CHECKS)/logs/slvt_top_eco.log,env DB=build/sfb_top_eco/final.odb $(CHECK_OPENROAD) checks/slvt_share.tcl)
	@grep "^slvt:" $(CHECKS)/logs/slvt_top_eco.log

# the top's chains through the ECO partition's routed netlist, whose chains are longer
check-scan-eco: build/sfb_part_eco/final.odb build/sfb_top_eco/final.odb
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/scan_top_eco.log,python3 checks/scan_shift.py --top sfb_top --odb build/sfb_top_eco/final.odb \
	  --chains $(TOP)/scan_chains.txt --block-chains build/sfb_part_eco/scan_chains.txt --copies 4 \
	  --netlist build/sfb_part_eco/final.v --model sim/fakeregfile_128x64.sv --clock clk --clock hclk \
	  --work $(CHECKS)/scan_top_eco)
	@grep "^chain\|^scan_shift: [0-9]" $(CHECKS)/logs/scan_top_eco.log

# The placed partition in the layout of a signed run, for trying the flat checks before sign-off.
$(CHECKS)/placed/sfb_part/layout/final.v: $(PART)/place.odb checks/placed_stand_in.tcl
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/placed_stand_in.log,$(CHECK_OPENROAD) checks/placed_stand_in.tcl)

# $(call expect_failure,name,message,command): the command must fail and print the message
define expect_failure
	@if $(3) > $(CHECKS)/logs/$(1).log 2>&1; then \
	  echo "$(1): the check passed a bad input"; exit 1; \
	elif ! grep -q "$(2)" $(CHECKS)/logs/$(1).log; then \
	  echo "$(1): failed without the expected message"; tail -5 $(CHECKS)/logs/$(1).log; exit 1; \
	else \
	  echo "$(1): failed as expected, $$(grep -m1 "$(2)" $(CHECKS)/logs/$(1).log)"; \
	fi
endef

# each check on a bad input from tests/cases
test-checks: $(PART)/place.odb $(CHECKS)/placed/sfb_part/layout/final.v
	@mkdir -p $(CHECKS)/logs
	$(call expect_failure,floorplan_sram_turned,srams: MISSED,\
	  env BLOCK=sfb_part STAGE=place CHECK_CASE=tests/cases/floorplan_sram_turned.tcl $(CHECK_OPENROAD) checks/floorplan_targets.tcl)
	$(call expect_failure,scan_flop_skipped,do not shift,\
	  python3 checks/scan_shift.py --top sfb_part --odb $(PART)/place.odb --case tests/cases/scan_flop_skipped.tcl \
	  --chains $(PART)/scan_chains.txt --model sim/fakeregfile_128x64.sv --work $(CHECKS)/scan_flop_skipped)
	$(call expect_failure,scan_top_chain_long,longer than the block's longest chain,\
	  python3 checks/scan_shift.py --top sfb_top --netlist tests/cases/scan_top_chain_long.txt \
	  --chains tests/cases/scan_top_chain_long.txt --block-chains tests/cases/scan_block_chain_short.txt --copies 4 \
	  --work $(CHECKS)/scan_top_chain_long)
	$(call expect_failure,x_reset_never_applied,unknown after reset,\
	  python3 checks/x_after_reset.py --case tests/cases/x_reset_never_applied.args --work $(CHECKS)/x_reset_never_applied)
	$(call expect_failure,slvt_heavy,over 35%,\
	  env NETLIST=tests/cases/slvt_heavy.v MODULE=slvt_heavy $(CHECK_OPENROAD) checks/slvt_share.tcl)
	$(call expect_failure,insertion_loaded_clock,over 595 ps,\
	  env SIGNOFF_DIR=$(CHECKS)/placed FLAT_TOP=sfb_part CHECK_CASE=tests/cases/insertion_loaded_clock.tcl $(CHECK_STA) checks/insertion_delay.tcl)
	$(call expect_failure,flat_uncertain_clock,negative setup,\
	  env SIGNOFF_DIR=$(CHECKS)/placed FLAT_TOP=sfb_part MODE=func CORNER=slow CHECK_CASE=tests/cases/flat_uncertain_clock.tcl \
	  $(CHECK_STA) checks/flat_timing.tcl)

# The released design at gate level: the ECO top's routed netlist with the ECO partition's,
# whose match logic holds registers without a reset. A behavioural run would let an unknown
# select take one branch of an if or case; the cell models pass the unknown on.
X_ECO := python3 checks/x_after_reset.py --design designs/sfb_top_eco.json \
  --netlist build/sfb_top_eco/final.v --netlist build/sfb_part_eco/final.v

check-x-eco: build/sfb_part_eco/final.odb build/sfb_top_eco/final.odb
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/x_after_reset_eco.log,$(X_ECO) --work $(CHECKS)/x_after_reset_eco)
	@grep "^x_after_reset:" $(CHECKS)/logs/x_after_reset_eco.log

# the same gate-level run with the reset never applied must fail
test-checks-eco: build/sfb_part_eco/final.odb build/sfb_top_eco/final.odb
	@mkdir -p $(CHECKS)/logs
	$(call expect_failure,x_reset_never_applied_eco,unknown after reset,\
	  $(X_ECO) --case tests/cases/x_reset_never_applied.args --work $(CHECKS)/x_reset_never_applied_eco)
