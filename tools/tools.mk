# Tools of the flow, included by the top-level Makefile

GATESYN := gatesyn
LAYPNR  := /usr/local/bin/laypnr

# The stock layout flow runs on laypnr, which takes OpenROAD's scripts
export OPENROAD_EXE := $(LAYPNR)

# laypnr's own repair settings, kept in the database from the first repair
# after global placement on
export PRE_RESIZE_TCL := $(CURDIR)/tools/repair_parts.tcl

# Synthesis at the slow corner, from the RTL files of design.json
$(NETLIST): $(KEYS)/synth.key
	@mkdir -p $(dir $@)
	$(GATESYN) tools/synth.tcl $@ $(FLOW_BUILD)/synth $(SDC) $(RTL_FILES) \
	  > $(FLOW_BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(FLOW_BUILD)/synth/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(FLOW_BUILD)/synth/synth.log
	@cat $(FLOW_BUILD)/synth/counts.rpt

# Equivalence of a layout stage's netlist with the RTL: the final one, or
# that of an earlier stage (make equivalence EQUIV_STAGE=3_3_place_gp)
EQUIV_STAGE   ?= 6_final
EQUIV_DIR     := $(FLOW_BUILD)/equivalence
EQUIV_NETLIST := $(FLOW_BUILD)/netlists/$(EQUIV_STAGE).v

.PHONY: equivalence
equivalence: $(KEYS)/$(if $(filter 6_final,$(EQUIV_STAGE)),6_report,$(EQUIV_STAGE)).done
	@mkdir -p $(dir $(EQUIV_NETLIST))
	+$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=9_write_netlist \
	  NETLIST_STAGE=$(EQUIV_STAGE) STAGE_NETLIST=$(abspath $(EQUIV_NETLIST)) > /dev/null
	tclsh tools/equivalence.tcl $(EQUIV_NETLIST) $(EQUIV_DIR) $(RTL_FILES)

# Scan shift simulation in poppy of a layout stage's netlist, against the
# stitch report (make scan-sim SCAN_STAGE=6_final for the final one). Every
# sed script of tests/cases/scan edits a copy that must fail.
SCAN_STAGE   ?= 3_3_place_gp
SCAN_DIR     ?= $(FLOW_BUILD)/scan_sim
SCAN_NETLIST := $(FLOW_BUILD)/netlists/$(SCAN_STAGE).v
SCAN_CHAINS   = $(ORFS_WORK)/reports/ihp-sg13g2/fortepiano/base/scan_chains.rpt

.PHONY: scan-sim scan-sim-cases scan-sim-netlist
scan-sim: $(KEYS)/$(if $(filter 6_final,$(SCAN_STAGE)),6_report,$(SCAN_STAGE)).done
	@mkdir -p $(dir $(SCAN_NETLIST))
	+$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=9_write_netlist \
	  NETLIST_STAGE=$(SCAN_STAGE) STAGE_NETLIST=$(abspath $(SCAN_NETLIST)) > /dev/null
	python3 tools/scan_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_DIR)/good

# The same on a netlist written by another step, such as the ECO's final
# one, which keeps 1.0's chains: make scan-sim-netlist FINAL_NETLIST=FILE
scan-sim-netlist:
	@test -s "$(FINAL_NETLIST)" || { echo "scan-sim: FAIL: netlist '$(FINAL_NETLIST)' is missing or empty"; exit 1; }
	python3 tools/scan_sim.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --work $(SCAN_DIR)/good

scan-sim-cases: scan-sim
	@for case in tests/cases/scan/*.sed; do \
	  python3 tools/scan_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(SCAN_DIR)/$$(basename $$case .sed) --edit $$case > $(SCAN_DIR)/$$(basename $$case .sed).log; \
	  if grep -q '^scan-sim: FAIL: chains' $(SCAN_DIR)/$$(basename $$case .sed).log; then \
	    echo "$$case: fails as it must"; grep -v ' pass$$' $(SCAN_DIR)/$$(basename $$case .sed).log | grep '^ *[0-9]'; \
	  else echo "$$case: not caught"; exit 1; fi; \
	done

# Four-state reset simulation of the synthesized netlist
.PHONY: reset-sim
reset-sim: ; tools/reset_sim $(or $(RESET_SIM_NETLIST),$(NETLIST)) $(RESET_SIM_LOG)

# The check on a netlist with one gate changed, which must fail
.PHONY: equivalence-bad-case
equivalence-bad-case:
	@test -f $(EQUIV_NETLIST) || { echo "$(EQUIV_NETLIST) missing: run make equivalence first"; exit 1; }
	sed -f tests/cases/equivalence/nand_to_nor.sed $(EQUIV_NETLIST) > $(EQUIV_NETLIST:.v=_bad.v)
	cmp -s $(EQUIV_NETLIST) $(EQUIV_NETLIST:.v=_bad.v) && { echo "the case changed nothing"; exit 1; } || true
	if tclsh tools/equivalence.tcl $(EQUIV_NETLIST:.v=_bad.v) $(EQUIV_DIR)_bad $(RTL_FILES); then \
	  echo "equivalence passed a changed netlist"; exit 1; fi
	@echo "equivalence failed the changed netlist, as it must"

# Clock gates of the power groups held open in the RTL, against the
# synthesized netlist with its gates. GATING_PATTERNS lists the gate cells,
# as in the reference netlist.
GATING_PATTERNS ?= u_core.u_loop_filter.* u_core.u_mbist.* u_core.u_resampler.u_gate_* u_core.u_position_gen.u_gate_*
GATING_DIR      := $(FLOW_BUILD)/gating_proof

.PHONY: gating-proof
gating-proof: $(NETLIST)
	tclsh tools/gating_proof.tcl $(GATING_DIR) $(NETLIST) '$(GATING_PATTERNS)' $(RTL_FILES)

# Bad cases of the proof: each sed script of tests/cases/gating drops a load
# condition from a gate's enable in a copy of the RTL, which is synthesized
# as make synth does it, and the proof of that copy must end in a verdict
# other than a pass
GATING_CASES_DIR := $(FLOW_BUILD)/gating_cases

.PHONY: gating-proof-bad-case
gating-proof-bad-case:
	@for case in tests/cases/gating/*.sed; do \
	  work=$(GATING_CASES_DIR)/$$(basename $$case .sed); \
	  rm -rf $$work; mkdir -p $$work/rtl $$work/synth; changed=0; \
	  for file in $(RTL_FILES); do \
	    sed -f $$case $$file > $$work/$$file; cmp -s $$file $$work/$$file || changed=1; \
	  done; \
	  test $$changed = 1 || { echo "$$case: changed nothing"; exit 1; }; \
	  $(GATESYN) tools/synth.tcl $$work/synth/fortepiano_chip.v $$work/synth $(SDC) \
	    $(addprefix $$work/,$(RTL_FILES)) > $$work/synth.log 2>&1 \
	    || { echo "$$case: synthesis failed, see $$work/synth.log"; exit 1; }; \
	  if tclsh tools/gating_proof.tcl $$work/proof $$work/synth/fortepiano_chip.v '$(GATING_PATTERNS)' \
	      $(addprefix $$work/,$(RTL_FILES)) > $$work/proof.log 2>&1; then \
	    echo "$$case: the proof passed"; exit 1; \
	  fi; \
	  grep -q '^Verdict:' $$work/proof.log || { echo "$$case: no verdict, see $$work/proof.log"; exit 1; }; \
	  echo "$$case: fails as it must"; grep -E '^(gating_proof|Verdict):' $$work/proof.log; \
	done

# Phase assertions of the gates in poppy, on the bench's workload run. Each
# sed script of tests/cases/phase_assertions changes a gate in a copy of the
# RTL and names, on a line "# expect: NAME", the assertion that must fail
# there; the unchanged RTL must pass first.
PHASE_DIR    := $(FLOW_BUILD)/phase_assertions
KIT_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PADS_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog
BENCH_FILES   = $(shell python3 -c 'import glob, json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
  print(" ".join(name for pattern in bench["files"] for name in sorted(glob.glob(pattern))))' $(DESIGN_JSON))
BENCH_PERIOD  = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
POPPY_BENCH   = poppy sim -v $(KIT_VERILOG)/sg13g2_stdcell.v -v $(KIT_VERILOG)/sg13g2_udp.v \
  -v $(PADS_VERILOG)/sg13g2_io.v -Imodel --timescale 1ns/1ps --top fortepiano_tb --threads 3 \
  +test=workload +period_ns=$(BENCH_PERIOD)

.PHONY: phase-assertion-cases
phase-assertion-cases:
	@mkdir -p $(PHASE_DIR)
	@$(POPPY_BENCH) $(RTL_FILES) $(BENCH_FILES) > $(PHASE_DIR)/unchanged.log 2>&1 \
	  || { echo "the unchanged RTL fails, see $(PHASE_DIR)/unchanged.log"; exit 1; }
	@echo "unchanged RTL: $$(tail -n 2 $(PHASE_DIR)/unchanged.log | grep BENCH)"
	@for case in tests/cases/phase_assertions/*.sed; do \
	  work=$(PHASE_DIR)/$$(basename $$case .sed); \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  test -n "$$expected" || { echo "$$case: no expected assertion"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work/rtl; changed=0; \
	  for file in $(RTL_FILES); do \
	    sed -f $$case $$file > $$work/$$file; cmp -s $$file $$work/$$file || changed=1; \
	  done; \
	  test $$changed = 1 || { echo "$$case: changed nothing"; exit 1; }; \
	  if $(POPPY_BENCH) $(addprefix $$work/,$(RTL_FILES)) $(BENCH_FILES) > $$work/run.log 2>&1; then \
	    echo "$$case: the run passed"; exit 1; \
	  fi; \
	  grep -q "Scope: .*\.$$expected$$" $$work/run.log || { echo "$$case: $$expected did not fail, see $$work/run.log"; exit 1; }; \
	  echo "$$case: $$expected fails $$(grep -c "Scope: .*\.$$expected$$" $$work/run.log) times," \
	    "other assertions $$(grep "Scope: " $$work/run.log | grep -vc "\.$$expected$$")," \
	    "bench $$(grep -o 'BENCH [A-Z]*' $$work/run.log | tail -n 1)"; \
	done
