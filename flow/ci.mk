# The CI run: function checks at both levels beside the partition's flow through global
# placement, the constraint checks of both levels, and the floorplan and scan targets.
# Each signoff run gets its own folder, since a run empties the one it writes.

SIGNOFF_CI := build/signoff

.PHONY: ci function-top function-part function-eco early-top ci-floorplan test-ci-floorplan

ci: function-top function-part function-eco ci-place test-ci-checks early-part early-top ci-floorplan test-ci-floorplan \
  function-part-g1333 function-top-g1333 ci-place-g1333 early-part-g1333 early-top-g1333

function-top: $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_top.toml --only lock,design,bench,mutants,coverage -j 4 --out $(SIGNOFF_CI)/function_top

function-part: $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_part.toml --only lock,design,bench,coverage -j 2 --out $(SIGNOFF_CI)/function_part

# the patched copy of the signature-match ECO, its bench and coverage at the top
function-eco: eco-src $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_top_eco.toml --only design,bench,coverage -j 2 --out $(SIGNOFF_CI)/function_eco

early-top: $(TOP)/synth.v
	signoff run signoff/sfb_top.toml --early $(TOP)/synth.v

ci-floorplan: $(PART)/global_place.odb
	@mkdir -p $(CHECKS)/logs
	$(call run,$(CHECKS)/logs/floorplan_ci.log,env BLOCK=sfb_part STAGE=global_place $(CHECK_OPENROAD) checks/floorplan_targets.tcl)
	@grep "^floorplan:" $(CHECKS)/logs/floorplan_ci.log

test-ci-floorplan: $(PART)/global_place.odb
	@mkdir -p $(CHECKS)/logs
	$(call expect_failure,floorplan_sram_turned,srams: MISSED,\
	  env BLOCK=sfb_part STAGE=global_place CHECK_CASE=tests/cases/floorplan_sram_turned.tcl $(CHECK_OPENROAD) checks/floorplan_targets.tcl)

# The speed grade's rules are included here and not from the Makefile, whose content the ECO's
# patched copy hashes, so that release 1.0's stages see no change of their inputs.
include flow/g1333/grade.mk
include flow/g1333/ci.mk
include flow/g1333/checks.mk
