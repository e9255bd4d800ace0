# Signature-match ECO of the signed partition. The frozen sources stay as they are, and the
# patched copy under build/eco/src is synthesized and laid into the signed routed database.

ECO := build/sfb_part_eco
ECO_SRC := build/eco/src
ECO_MATCH := $(ECO)/sfb_match
ECO_THREADS ?= 8
ECO_SIGNOFF_JOBS ?= 8
ECO_OPENROAD := openroad -no_init -threads $(ECO_THREADS) -exit
ECO_PATCHES := eco/signature_match.patch $(wildcard eco/signature_match_bench.patch)
ECO_FROZEN := $(filter-out designs/sfb_part_eco.json,$(sort $(shell find rtl model tb sim designs -type f))) design.json Makefile
ECO_RTL := $(addprefix $(ECO_SRC)/,$(subst rtl/sfb_decide.sv,rtl/sfb_decide.sv rtl/sfb_match.sv,$(PART_RTL)))
ECO_SETUP := flow/sfb_part/setup.tcl flow/sfb_part_eco/setup.tcl
ECO_VIEW_FILES := $(ECO)/views/sfb_part.lef $(ECO)/views/sfb_part.v $(ECO)/views/sfb_part.sdc \
  $(ECO)/views/sfb_part_slow.lib $(ECO)/views/sfb_part_typical.lib $(ECO)/views/sfb_part_fast.lib

.PHONY: eco-src synth-part-eco eco-part final-part-eco views-part-eco signoff-part-eco check-scan-part-eco

eco-src: $(ECO_SRC)/patched
synth-part-eco: $(ECO)/synth.v $(ECO_MATCH)/synth.json
eco-part: $(ECO)/eco.odb
final-part-eco: $(ECO)/final.gds
views-part-eco: $(ECO_VIEW_FILES)

# patched sources
build/eco/src.stamp: FORCE
	$(call stamp,$(ECO_FROZEN) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_SRC)/patched: build/eco/src.stamp
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_FROZEN) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco-src: $$patch"; \
	  patch -p1 --quiet --forward -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# synthesis of the patched partition, which equivalence compares the layout with
$(ECO)/synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_RTL) flow/synth.tcl flow/lib/platform.tcl $(ECO_SETUP),$(ECO_RTL))

$(ECO)/synth.v: $(ECO)/synth.stamp
	$(call run,$(ECO)/logs/synth.log,env BLOCK=sfb_part_eco RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl)

# synthesis of the new module alone, the cells that the layout ECO inserts
$(ECO_MATCH)/synth.stamp: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_SRC)/rtl/sfb_match.sv flow/synth.tcl flow/lib/platform.tcl $(ECO_SETUP) \
	  flow/sfb_part_eco/netlist_json.tcl)

$(ECO_MATCH)/synth.v $(ECO_MATCH)/synth.json &: $(ECO_MATCH)/synth.stamp
	$(call run,$(ECO_MATCH)/logs/synth.log,env BLOCK=sfb_part_eco ECO_MODULE=sfb_match \
	  RTL_FILES=$(ECO_SRC)/rtl/sfb_match.sv yosys -c flow/synth.tcl)
	$(call run,$(ECO_MATCH)/logs/json.log,env BLOCK=sfb_part_eco ECO_MODULE=sfb_match \
	  yosys -c flow/sfb_part_eco/netlist_json.tcl)

# layout ECO on the signed routed database
# The frozen partition's files are hashed into the stamp but are no prerequisite, so that no
# rule of the frozen flow runs from here.
ECO_FROZEN_FILES := $(PART)/final.odb $(PART)/scan_chains.txt

$(ECO)/eco.stamp: $(ECO_MATCH)/synth.json FORCE
	@for file in $(ECO_FROZEN_FILES); do \
	  test -f $$file || { echo "eco: $$file does not exist, build the frozen partition first"; exit 1; }; \
	done
	$(call stamp,$(ECO_FROZEN_FILES) $(ECO_MATCH)/synth.json $(FLOW_LIB) flow/lib/clock.tcl $(PART_SDC) \
	  flow/sfb_part/repair.tcl $(ECO_SETUP) flow/sfb_part_eco/eco.tcl flow/scripts/module_cells.py)

$(ECO)/eco.odb $(ECO)/scan_chains.txt &: $(ECO)/eco.stamp
	$(call run,$(ECO)/logs/eco.log,$(ECO_OPENROAD) flow/sfb_part_eco/eco.tcl)

# repair of the module on its extracted wires, and the router's last violations, with their
# neighbours' wires taken up as well
$(ECO)/eco_rerouted.stamp: $(ECO)/eco.odb FORCE
	$(call stamp,$(ECO)/eco.odb $(FLOW_LIB) $(PART_SDC) $(ECO_SETUP) flow/sfb_part_eco/extract.tcl \
	  flow/sfb_part_eco/reroute.tcl)

$(ECO)/eco_rerouted.odb: $(ECO)/eco_rerouted.stamp
	$(call run,$(ECO)/logs/extract.log,$(ECO_OPENROAD) flow/sfb_part_eco/extract.tcl)
	$(call run,$(ECO)/logs/reroute.log,$(ECO_OPENROAD) flow/sfb_part_eco/reroute.tcl)

# sizing on the rerouted layout's extracted wires (larger drives for module cells, LVT cells for
# module and frozen cells on the failing paths, scan outputs no later than the frozen
# partition's), and a new site for a module cell whose pin sits under a strap
$(ECO)/eco_fixed.stamp: $(ECO)/eco_rerouted.odb FORCE
	$(call stamp,$(ECO)/eco_rerouted.odb $(ECO)/reports/eco_reroute_drc.rpt $(PART)/final.odb $(PART)/final.spef \
	  $(FLOW_LIB) $(PART_SDC) $(ECO_SETUP) flow/sfb_part_eco/extract_rerouted.tcl flow/sfb_part_eco/scan_budget.tcl \
	  flow/sfb_part_eco/router.tcl flow/sfb_part_eco/sizing.tcl flow/sfb_part_eco/fixup.tcl)

$(ECO)/eco_fixed.odb: $(ECO)/eco_fixed.stamp
	$(call run,$(ECO)/logs/scan_budget.log,$(ECO_OPENROAD) flow/sfb_part_eco/scan_budget.tcl)
	$(call run,$(ECO)/logs/extract_rerouted.log,$(ECO_OPENROAD) flow/sfb_part_eco/extract_rerouted.tcl)
	$(call run,$(ECO)/logs/fixup.log,$(ECO_OPENROAD) flow/sfb_part_eco/fixup.tcl)

# clock repairs on the fixed layout's extracted wires: RVT group buffers for port registers
# clocked too early, and the frozen wiring back for frozen clock nets whose pins slew too far
$(ECO)/eco_clocked.stamp: $(ECO)/eco_fixed.odb FORCE
	@test -f $(PART)/final.def || { echo "eco: $(PART)/final.def does not exist, build the frozen partition first"; exit 1; }
	$(call stamp,$(ECO)/eco_fixed.odb $(PART)/final.def $(FLOW_LIB) flow/lib/clock.tcl $(PART_SDC) $(ECO_SETUP) \
	  flow/sfb_part_eco/extract_stage.tcl flow/sfb_part_eco/router.tcl flow/sfb_part_eco/clocks.tcl)

$(ECO)/eco_clocked.odb: $(ECO)/eco_clocked.stamp
	$(call run,$(ECO)/logs/extract_fixed.log,env STAGE=eco_fixed $(ECO_OPENROAD) flow/sfb_part_eco/extract_stage.tcl)
	$(call run,$(ECO)/logs/clocks.log,$(ECO_OPENROAD) flow/sfb_part_eco/clocks.tcl)

$(ECO)/final.stamp: $(ECO)/eco_clocked.odb FORCE
	$(call stamp,$(ECO)/eco_clocked.odb $(FLOW_LIB) flow/lib/clock.tcl flow/lib/signoff_report.tcl $(PART_SDC) \
	  $(ECO_SETUP) flow/sfb_part_eco/final.tcl)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/final.stamp
	$(call run,$(ECO)/logs/final.log,$(ECO_OPENROAD) flow/sfb_part_eco/final.tcl)

# The fakeregfile has no layout, and stays an empty cell in the GDS.
$(ECO)/final.gds: $(ECO)/final.def
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(ECO)/klayout.lyt --reference-dir $(ECO) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
	$(call run,$(ECO)/logs/gds.log,env GDS_ALLOW_EMPTY='fakeregfile_128x64' klayout -zz -rd design_name=sfb_part \
	  -rd in_def=$(ECO)/final.def -rd tech_file=$(ECO)/klayout.lyt -rd layer_map= -rd seal_file= \
	  -rd in_files="$(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds" \
	  -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py)

# views, each Liberty view in a session with its corner alone
$(ECO)/views.stamp: $(ECO)/final.odb FORCE
	$(call stamp,$(ECO)/final.odb $(ECO)/final.spef $(FLOW_LIB) $(PART_SDC) $(ECO_SETUP) $(VIEW_SCRIPTS))

$(ECO)/views/sfb_part_%.lib: $(ECO)/views.stamp
	$(call run,$(ECO)/logs/views_$*.log,env BLOCK=sfb_part_eco CORNER=$* $(ECO_OPENROAD) flow/lib/timing_view.tcl)

$(ECO)/views/sfb_part.lef $(ECO)/views/sfb_part.v $(ECO)/views/sfb_part.sdc &: $(ECO)/views.stamp
	$(call run,$(ECO)/logs/abstract.log,env BLOCK=sfb_part_eco $(ECO_OPENROAD) flow/lib/abstract_view.tcl)

# chains of the ECO layout, shifted in simulation from its own order file
check-scan-part-eco: $(ECO)/final.odb
	$(call run,$(ECO)/logs/scan_shift.log,python3 checks/scan_shift.py --top sfb_part --odb $(ECO)/final.odb \
	  --chains $(ECO)/scan_chains.txt --model sim/fakeregfile_128x64.sv --work $(ECO)/scan_shift)
	@grep "^chain\|^scan_shift: [0-9]" $(ECO)/logs/scan_shift.log

# files.synth of the sign-off configuration is the patched partition's own synthesis, which no
# layout stage reads, so it is named here
signoff-part-eco: eco-src synth-part-eco final-part-eco views-part-eco $(SRAM_POWER_VIEW)
	signoff run signoff/sfb_part_eco.toml -j $(ECO_SIGNOFF_JOBS)
