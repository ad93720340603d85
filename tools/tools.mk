SYNTH_TOOL := gatesyn
EQUIV_TOOL := eqcheck

# salts the stamps, so a new tool release redoes the stages
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version; $(EQUIV_TOOL) --version)

# $(call synthesize,TOP,OUT,SDC,BLACKBOXES,FILES)
define synthesize
	@mkdir -p $(2)
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(foreach box,$(4),-blackbox $(box)) $(5) > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(2)/synth.log
endef

# $(call equivalence,LEVEL,NETLIST,STAGES,BLACKBOXES)
define equivalence
	python3 tools/eqcheck_job.py $(1) $(2) --stages $(3) $(foreach box,$(4),--blackbox $(box)) --work $(BUILD)/eq
endef

# $(call lint,TOP,FILES)
define lint
	@mkdir -p $(BUILD)/lint
	@printf 'module ICGx1_ASAP7_75t_R(input CLK, input ENA, input SE, output GCLK);\nendmodule\n' > $(BUILD)/lint/cells.sv
	$(SYNTH_TOOL) lint --rules chip --portable --top $(1) --ours $(BUILD)/lint/cells.sv \
	  --ours models/fakeregfile_128x64.sv --empty-blackboxes $(2)
endef
