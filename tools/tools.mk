# Tools of the flow, included by the top-level Makefile

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr

# The stock layout flow runs on laypnr, which takes OpenROAD's scripts
export OPENROAD_EXE := $(LAYPNR)

# Synthesis at the slow corner, from the RTL files of design.json
$(NETLIST): $(KEYS)/synth.key
	@mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl $@ $(FLOW_BUILD)/synth $(SDC) $(RTL_FILES) \
	  > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(FLOW_BUILD)/synth/synth.log
	@cat $(FLOW_BUILD)/synth/counts.rpt
