# speed grade in CI
.PHONY: function-part-g1333 function-top-g1333 early-part-g1333 early-top-g1333 ci-place-g1333

function-part-g1333: eco-src $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_part_g1333.toml --only lock,design,bench -j 2 --out $(SIGNOFF_CI)/function_part_g1333

function-top-g1333: eco-src $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_top_g1333.toml --only lock,design,bench -j 2 --out $(SIGNOFF_CI)/function_top_g1333

early-part-g1333: $(G_PART)/global_place.odb
	signoff run signoff/sfb_part_g1333.toml --early $(G_PART)/global_place.odb

early-top-g1333: $(G_TOP)/synth.v
	signoff run signoff/sfb_top_g1333.toml --early $(G_TOP)/synth.v

# The checks run under release 1.0's block name, so that the overlay reads the grade's setup and
# func.sdc and release 1.0's shift.sdc, of which the grade has no copy.
G_CI_COMMAND := env BLOCK=sfb_part STAGE=global_place GRADE_SCRIPT=flow/ci_checks.tcl $(G_OPENROAD) flow/g1333/run.tcl

# the checks at global placement, then each damaged case, which must fail with its message
ci-place-g1333: $(G_PART)/global_place.odb
	$(call run,$(G_PART)/logs/ci_place.log,$(G_CI_COMMAND))
	@tail -6 $(G_PART)/logs/ci_place.log
	$(call expect_failures,$(CI_CASES),$(G_PART)/logs,$(G_CI_COMMAND))
