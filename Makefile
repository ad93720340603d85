BUILD := build
THREADS := 4
export THREADS

include tools/tools.mk
-include flow/flow.mk

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')
PART_RTL := $(call design_files,vec_part)
TOP_RTL := $(call design_files,lampang_vec)

# the layout flow names these; the defaults are its file names
PART_PLACED_DEF ?= $(BUILD)/vec_part/3_place.def
PART_PLACED_NETLIST ?= $(BUILD)/vec_part/3_place.v

.PHONY: all synth-part synth-top eq-part lint unit xcheck bench early ci ci-part ci-top ci-layout ci-unit signoff model handoff FORCE
.DELETE_ON_ERROR:

all: synth-part synth-top

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# they change, so a stage redoes on content and never on dates alone.
define stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(TOOL_VERSIONS)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
$(BUILD)/vec_part/synth.stamp: FORCE
	$(call stamp,$@,$(PART_RTL) constraints/vec_part.sdc tools/synth.tcl)

$(BUILD)/vec_part/1_synth.v: $(BUILD)/vec_part/synth.stamp
	$(call synthesize,vec_part,$(BUILD)/vec_part,constraints/vec_part.sdc,,$(PART_RTL))

$(BUILD)/lampang_vec/synth.stamp: FORCE
	$(call stamp,$@,$(TOP_RTL) constraints/lampang_vec.sdc tools/synth.tcl)

$(BUILD)/lampang_vec/1_synth.v: $(BUILD)/lampang_vec/synth.stamp
	$(call synthesize,lampang_vec,$(BUILD)/lampang_vec,constraints/lampang_vec.sdc,vec_part,$(TOP_RTL))

synth-part: $(BUILD)/vec_part/1_synth.v
synth-top: $(BUILD)/lampang_vec/1_synth.v

# equivalence of a partition netlist with the RTL; the synthesized one unless named
EQ_NETLIST ?= $(BUILD)/vec_part/1_synth.v

$(BUILD)/eq/vec_part.stamp: FORCE
	$(call stamp,$@,$(EQ_NETLIST) $(PART_RTL))

$(BUILD)/eq/vec_part.pass: $(BUILD)/eq/vec_part.stamp $(BUILD)/vec_part/1_synth.v
	$(call equivalence,vec_part,$(EQ_NETLIST),$(BUILD)/vec_part/stages,)
	@touch $@

eq-part: $(BUILD)/eq/vec_part.pass

lint:
	$(call lint,vec_part,$(PART_RTL))
	$(call lint,lampang_vec,$(TOP_RTL))

# unit testbenches, each with its own top
unit:
	sh tools/unit.sh

# four-state runs of both netlists through the reset orders
xcheck: synth-part synth-top
	BUILD=$(BUILD) sh tools/xcheck.sh

# sign-off
bench:
	signoff run signoff/vec_part.toml --only design,bench --out $(BUILD)/signoff_bench/vec_part
	signoff run signoff/lampang_vec.toml --only design,bench --out $(BUILD)/signoff_bench/lampang_vec

PART_EARLY := $(if $(wildcard $(PART_PLACED_DEF)),$(PART_PLACED_DEF),$(BUILD)/vec_part/1_synth.v)

early: synth-part synth-top
	signoff run signoff/vec_part.toml --early $(PART_EARLY)
	signoff run signoff/lampang_vec.toml --early $(BUILD)/lampang_vec/1_synth.v

# checks on the sources that CI runs at both levels
CI_CHECKS := lock,design,bench,coverage,mutants

# The three parts share no files, so they run side by side, each to its end.
ci:
	$(MAKE) -k --output-sync=target -j4 ci-part ci-top ci-layout ci-unit

# A run empties its folder, so partial runs keep out of the whole runs' folders.
ci-part:
	signoff run signoff/vec_part.toml --only $(CI_CHECKS) --out $(BUILD)/signoff_ci/vec_part

ci-top:
	signoff run signoff/lampang_vec.toml --only $(CI_CHECKS) --out $(BUILD)/signoff_ci/lampang_vec

ci-unit: unit

ci-layout:
	$(MAKE) synth-part
	$(MAKE) place-part
	$(MAKE) eq-part EQ_NETLIST=$(PART_PLACED_NETLIST)
	signoff run signoff/vec_part.toml --early $(PART_PLACED_DEF)
	$(MAKE) synth-top
	signoff run signoff/lampang_vec.toml --early $(BUILD)/lampang_vec/1_synth.v
	$(MAKE) floorplan-check

# Each level is signed off whole, the partition first; a failing check does
# not stop the ones after it, and the target fails at the end.
SIGNOFF_SCRIPTS := scripts/scan_shift.py scripts/flat_timing.py scripts/floorplan_figures.py scripts/electrical_figures.py

signoff:
	$(MAKE) layout-part
	status=0; \
	signoff run signoff/vec_part.toml || status=1; \
	$(MAKE) layout-top || exit 1; \
	signoff run signoff/lampang_vec.toml || status=1; \
	for script in $(SIGNOFF_SCRIPTS); do python3 $$script || status=1; done; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) floorplan-check-routed || status=1; \
	exit $$status

model:
	python3 model/perf_model.py

# hand-off views, from the layouts and the whole sign-off runs
TOP_VIEWS := $(BUILD)/lampang_vec/lampang_vec.lef $(foreach corner,SS TT FF,$(BUILD)/lampang_vec/lampang_vec_$(corner).lib)

$(TOP_VIEWS) &: $(BUILD)/lampang_vec/6_final.odb flow/lampang_vec/7_abstract.tcl
	$(call layout,$(top_settings) CORNER=slow,flow/lampang_vec/7_abstract.tcl,$(BUILD)/lampang_vec/7_abstract_slow.log)
	$(call layout,$(top_settings) CORNER=typical,flow/lampang_vec/7_abstract.tcl,$(BUILD)/lampang_vec/7_abstract_typical.log)
	$(call layout,$(top_settings) CORNER=fast,flow/lampang_vec/7_abstract.tcl,$(BUILD)/lampang_vec/7_abstract_fast.log)

HANDOFF := $(BUILD)/handoff

handoff: layout-part layout-top $(TOP_VIEWS)
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/lampang_vec/6_final.gds $(HANDOFF)/lampang_vec.gds
	cp $(BUILD)/vec_part/6_final.gds $(HANDOFF)/vec_part.gds
	cp $(TOP_VIEWS) $(PART_VIEWS) $(HANDOFF)/
	for level in vec_part lampang_vec; do \
	  cp $(BUILD)/signoff/$$level/layout/final.v $(HANDOFF)/$$level.v || exit 1; \
	  for spef in $(BUILD)/signoff/$$level/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF)/$${level}_$$(basename $$spef) || exit 1; \
	  done; \
	done
	cp constraints/*.sdc $(HANDOFF)/
	mkdir -p $(HANDOFF)/flat_timing
	cp $(foreach run,func_SS func_FF shift_SS shift_FF,$(BUILD)/checks/flat_timing/$(run).log $(BUILD)/checks/flat_timing/boundary_$(run).rpt $(BUILD)/checks/flat_timing/boundary_$(run).txt) $(HANDOFF)/flat_timing/
