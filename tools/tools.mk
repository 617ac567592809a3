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

# Synthesis of an RTL copy that a bad case's sed script edits, for the
# checks that read a synthesized netlist (make synth-case SYNTH_CASE=FILE.sed
# SYNTH_CASE_DIR=DIR writes DIR/fortepiano_chip.v)
SYNTH_CASE_DIR ?= $(FLOW_BUILD)/synth_case
.PHONY: synth-case
synth-case:
	$(if $(SYNTH_CASE),,$(error name the sed script, as SYNTH_CASE=FILE))
	@rm -rf $(SYNTH_CASE_DIR)
	@mkdir -p $(SYNTH_CASE_DIR)/rtl
	@changed=0; \
	for file in $(RTL_FILES); do \
	  sed -f $(SYNTH_CASE) $$file > $(SYNTH_CASE_DIR)/$$file; \
	  cmp -s $$file $(SYNTH_CASE_DIR)/$$file || changed=$$((changed + 1)); \
	done; \
	test $$changed -gt 0 || { echo "FAIL  $(SYNTH_CASE) changes no RTL file"; exit 1; }
	$(GATESYN) tools/synth.tcl $(SYNTH_CASE_DIR)/fortepiano_chip.v $(SYNTH_CASE_DIR)/reports $(SDC) \
	  $(addprefix $(SYNTH_CASE_DIR)/,$(RTL_FILES)) > $(SYNTH_CASE_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_CASE_DIR)/synth.log; exit 1; }

# Equivalence of a layout stage's netlist with the RTL: the final one, which
# is the hold ECO's, or that of an earlier stage (make equivalence
# EQUIV_STAGE=3_3_place_gp)
EQUIV_STAGE   ?= 6_final
EQUIV_DIR     := $(FLOW_BUILD)/equivalence
EQUIV_NETLIST := $(FLOW_BUILD)/netlists/$(EQUIV_STAGE).v

.PHONY: equivalence
equivalence: $(KEYS)/$(if $(filter 6_final,$(EQUIV_STAGE)),eco_hold,$(EQUIV_STAGE)).done
	@mkdir -p $(dir $(EQUIV_NETLIST))
	+$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_netlist.tcl RUN_LOG_NAME_STEM=9_write_netlist \
	  $(if $(filter 6_final,$(EQUIV_STAGE)),FLOW_VARIANT=eco) \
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
GATING_THREADS  ?= 4

.PHONY: gating-proof
gating-proof: $(NETLIST)
	GATING_THREADS=$(GATING_THREADS) tclsh tools/gating_proof.tcl $(GATING_DIR) $(NETLIST) '$(GATING_PATTERNS)' $(RTL_FILES)

# Bench runs of design.json in poppy, four-state, as a second simulator beside
# the sign-off's (make bench-sim BENCH_SIM_RUN=host_slow SEED=3 for one run)
BENCH_SIM_DIR ?= build/checks/bench_sim
BENCH_SIM_RUN ?=

.PHONY: bench-sim bench-sim-case
bench-sim: ; DESIGN_JSON=$(DESIGN_JSON) tools/bench_sim $(BENCH_SIM_DIR) $(BENCH_SIM_RUN)

# The workload run on an RTL copy with one output bit stuck, and the flat-line run on a
# correlator copy whose window ends read 0, which must both fail
bench-sim-case:
	@if tools/bench_sim --edit rtl/laser_out.sv tests/cases/bench_sim/laser_blue_bit0_low.sed \
	    $(BENCH_SIM_DIR)_case test=workload; then \
	  echo "bench-sim passed an RTL copy with a stuck output bit"; exit 1; fi
	@echo "bench-sim failed the RTL copy with a stuck output bit, as it must"
	@if tools/bench_sim --edit rtl/correlator.sv tests/cases/bench_sim/correlator_edges_zero.sed \
	    $(BENCH_SIM_DIR)_edges flat_lines; then \
	  echo "bench-sim passed a correlator copy that reads 0 beyond the window"; exit 1; fi
	@grep -q '^BENCH ERROR.*accepted thirds read' $(BENCH_SIM_DIR)_edges/run.*flat_lines.log || \
	  { echo "bench-sim failed the correlator copy without an accepted-thirds mismatch"; exit 1; }
	@echo "bench-sim failed the correlator copy that reads 0 beyond the window, as it must"

# The host's search cases of the bench (integration notes, "Pairing loop
# capture range and recovery"), each run alone on the RTL in Poppy. Each takes
# about 40 ms of mirror time (search_restore about 70), which the sign-off's
# runs can't hold: they repeat on two netlists from four starts each and under
# every mutant. A case passes when its log's last BENCH line is BENCH PASS and
# no BENCH ERROR or BENCH FAIL line comes before it; a missing log fails.
SEARCH_DIR   ?= $(FLOW_BUILD)/bench_search
SEARCH_TESTS := search_first_start search_first_inside search_restore

.PHONY: bench-search bench-search-case $(addprefix bench-search-,$(SEARCH_TESTS))
bench-search: $(addprefix bench-search-,$(SEARCH_TESTS))
$(addprefix bench-search-,$(SEARCH_TESTS)): bench-search-%:
	@mkdir -p $(SEARCH_DIR)
	@rm -f $(SEARCH_DIR)/$*.log
	@DESIGN_JSON=$(DESIGN_JSON) tools/sim_rtl $(SEARCH_DIR)/$* fortepiano_tb +test=$* $(SEARCH_EDIT) \
	  > $(SEARCH_DIR)/$*.log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL|ERROR)' $(SEARCH_DIR)/$*.log | tail -n 1); \
	if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && \
	   ! grep -qE '^BENCH (FAIL|ERROR)' $(SEARCH_DIR)/$*.log; then \
	  echo "PASS  $*: $$(grep -E '^checked: ' $(SEARCH_DIR)/$*.log)"; \
	else \
	  grep -E '^BENCH (FAIL|ERROR)|^sim_rtl|^poppy: error' $(SEARCH_DIR)/$*.log | cut -c1-300 | head -n 5; \
	  echo "FAIL  $*: exit $$status, last verdict '$${verdict:-none}'"; exit 1; \
	fi

# The first-start case on an RTL copy whose lowest blue bit is held at 0
# must fail
bench-search-case:
	@if $(MAKE) --no-print-directory bench-search-search_first_inside SEARCH_DIR=$(SEARCH_DIR)_case \
	    SEARCH_EDIT="--edit tests/cases/bench_sim/laser_blue_bit0_low.sed"; then \
	  echo "bench-search passed an RTL copy with a stuck output bit"; exit 1; fi
	@echo "bench-search failed the RTL copy with a stuck output bit, as it must"

# Gates of the correlator, the line store and the ring's control register
GATING_PATTERNS += u_core.u_correlator.u_gate_input.* u_core.u_correlator.u_gate_luma.* \
  u_core.u_correlator.u_gate_point.* u_core.u_correlator.u_gate_even.* \
  u_core.u_correlator.u_gate_fetch.* u_core.u_correlator.u_gate_hold_data.* \
  u_core.u_line_store.u_gate_write.* u_core.u_line_store.u_gate_count.* \
  u_core.u_reg_ring.u_gate_control.*

# The same gates unit by unit: each unit that GATING_PATTERNS names is
# synthesized alone and its netlist proved equal to a copy with those gates
# held open, from the unit's reset with its other inputs free and register by
# register from any common state. Both must pass, and a run with no answer
# fails.
GATING_UNITS_DIR := $(FLOW_BUILD)/gating_units
GATING_JOBS      ?= 1

.PHONY: gating-units
gating-units:
	tools/gating_units.py --work $(GATING_UNITS_DIR) --jobs $(GATING_JOBS) --patterns '$(GATING_PATTERNS)' $(RTL_FILES)

# Each sed script of tests/cases/gating drops a load condition from the enable
# of the gate on its '# gates:' line. Its unit, checked as above, must differ
# in both runs, in the frames that its '# differs' lines record, and the run
# from a common state must name a register behind that gate.
GATING_CASES_DIR := $(FLOW_BUILD)/gating_cases

.PHONY: gating-proof-bad-case
gating-proof-bad-case:
	tools/gating_units.py --work $(GATING_CASES_DIR) --jobs $(GATING_JOBS) \
	  $(addprefix --case ,$(wildcard tests/cases/gating/*.sed)) $(RTL_FILES)

# Unit benches of the gated units, of the loop filter's peak pick at 8,
# 16 and 24 lags and of the lock at the ends of the mirror band, on the RTL,
# in Poppy
UNIT_DIR ?= build/unit

.PHONY: unit-benches gate-check-cases
unit-benches:
	@mkdir -p $(UNIT_DIR)
	tools/sim_rtl $(UNIT_DIR)/mbist_requests mbist_requests_tb --bench tests/bench/mbist_requests_tb.sv \
	  > $(UNIT_DIR)/mbist_requests.log 2>&1 || { tail -n 20 $(UNIT_DIR)/mbist_requests.log; exit 1; }
	@grep -E '^mbist_requests: [0-9]+ passed, 0 failed$$' $(UNIT_DIR)/mbist_requests.log
	tools/sim_rtl $(UNIT_DIR)/loop_filter loop_filter_tb --bench tests/bench/loop_filter_tb.sv \
	  > $(UNIT_DIR)/loop_filter.log 2>&1 || { tail -n 20 $(UNIT_DIR)/loop_filter.log; exit 1; }
	@grep -E '^loop_filter: [0-9]+ passed, 0 failed$$' $(UNIT_DIR)/loop_filter.log
	tools/sim_rtl $(UNIT_DIR)/position_lock position_lock_tb --bench tests/bench/position_lock_tb.sv \
	  > $(UNIT_DIR)/position_lock.log 2>&1 || { tail -n 20 $(UNIT_DIR)/position_lock.log; exit 1; }
	@grep -E '^position_lock: [0-9]+ passed, 0 failed$$' $(UNIT_DIR)/position_lock.log

# Every run on a "# fails:" line of each case of tests/cases/gate_checks must
# fail on a copy of the RTL edited by the case, with the text before "in" in
# its log: an assertion of a gate or a failed check of a unit bench
gate-check-cases:
	@mkdir -p $(UNIT_DIR)/cases
	@for case in tests/cases/gate_checks/*.sed; do \
	  name=$$(basename $$case .sed); number=0; \
	  runs=$$(sed -n 's/^# fails: //p' $$case); \
	  if [ -z "$$runs" ]; then echo "$$case: no run"; exit 1; fi; \
	  printf '%s\n' "$$runs" | while read -r expect in top words; do \
	    number=$$((number + 1)); log=$(UNIT_DIR)/cases/$$name.$$number.log; \
	    if tools/sim_rtl $(UNIT_DIR)/cases/$$name $$top $$words --edit $$case > $$log 2>&1; then \
	      echo "$$case: $$top $$words passed, but must fail"; exit 1; \
	    elif grep -q -- "$$expect" $$log; then \
	      echo "$$case: $$top $$words fails on $$expect, as it must"; \
	    else echo "$$case: $$top $$words failed without $$expect, see $$log"; exit 1; fi; \
	  done || exit 1; \
	done

# Assertions on the gated stages, in the simulator: each sed script of
# tests/cases/gate_assertions edits a copy of the RTL, and the bench run of
# its '# run:' line must pass on the RTL and fail on the copy with the
# assertion of its '# assertion:' line
GATE_ASSERTION_DIR := $(FLOW_BUILD)/gate_assertions
KIT_MODELS         := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_FILES         = $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_MODELS)/sg13g2_io/verilog/sg13g2_io.v $(wildcard model/*.sv) $(wildcard tb/*.sv)
POPPY_BENCH         = poppy sim --timescale 1ns/1ps -nospecify --top fortepiano_tb --threads 3 --build-threads 3 --seed 1 -Imodel \
  $(addprefix +define+,$(RTL_DEFINES))

.PHONY: gate-assertion-cases
gate-assertion-cases:
	@for case in tests/cases/gate_assertions/*.sed; do \
	  name=$$(basename $$case .sed); work=$(GATE_ASSERTION_DIR)/$$name; \
	  run=$$(sed -n 's/^# run: //p' $$case); assertion=$$(sed -n 's/^# assertion: //p' $$case); \
	  test -n "$$run" -a -n "$$assertion" || { echo "$$case: no '# run:' or '# assertion:' line"; exit 1; }; \
	  rm -rf $$work; mkdir -p $$work/rtl; changed=0; \
	  for file in $(RTL_FILES); do \
	    sed -f $$case $$file > $$work/$$file; cmp -s $$file $$work/$$file || changed=$$((changed + 1)); \
	  done; \
	  test $$changed -gt 0 || { echo "$$case: changes no RTL file"; exit 1; }; \
	  $(POPPY_BENCH) $(RTL_FILES) $(BENCH_FILES) $$run +period_ns=8.333 > $$work/rtl.log 2>&1 \
	    || { echo "$$case: $$run fails on the RTL, see $$work/rtl.log"; exit 1; }; \
	  if grep -q 'assertion failed' $$work/rtl.log; then echo "$$case: an assertion fails on the RTL"; exit 1; fi; \
	  if $(POPPY_BENCH) $(addprefix $$work/,$(RTL_FILES)) $(BENCH_FILES) $$run +period_ns=8.333 > $$work/edited.log 2>&1; then \
	    echo "$$case: $$run passes on the edited RTL"; exit 1; \
	  fi; \
	  grep -q "Scope: .*\.$$assertion\$$" $$work/edited.log || { echo "$$case: $$assertion did not fail"; tail -n 5 $$work/edited.log; exit 1; }; \
	  echo "$$case: $$assertion fails, as it must; $$(grep -c "Scope: .*\.$$assertion\$$" $$work/edited.log) times"; \
	done

# Phase assertions of the gates in poppy, on the bench's workload run. Each
# sed script of tests/cases/phase_assertions changes a gate in a copy of the
# RTL and names, on a line "# expect: NAME", the assertion that must fail
# there; the unchanged RTL must pass first.
PHASE_DIR    := $(FLOW_BUILD)/phase_assertions
PHASE_KIT_VERILOG  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
PADS_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/verilog
PHASE_BENCH_FILES   = $(shell python3 -c 'import glob, json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
  print(" ".join(name for pattern in bench["files"] for name in sorted(glob.glob(pattern))))' $(DESIGN_JSON))
PHASE_BENCH_PERIOD  = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))
PHASE_POPPY_BENCH   = poppy sim -v $(PHASE_KIT_VERILOG)/sg13g2_stdcell.v -v $(PHASE_KIT_VERILOG)/sg13g2_udp.v \
  -v $(PADS_VERILOG)/sg13g2_io.v -Imodel $(addprefix +define+,$(RTL_DEFINES)) --timescale 1ns/1ps --top fortepiano_tb --threads 3 \
  +test=workload +period_ns=$(PHASE_BENCH_PERIOD)

.PHONY: phase-assertion-cases
phase-assertion-cases:
	@mkdir -p $(PHASE_DIR)
	@$(PHASE_POPPY_BENCH) $(RTL_FILES) $(PHASE_BENCH_FILES) > $(PHASE_DIR)/unchanged.log 2>&1 \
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
	  if $(PHASE_POPPY_BENCH) $(addprefix $$work/,$(RTL_FILES)) $(PHASE_BENCH_FILES) > $$work/run.log 2>&1; then \
	    echo "$$case: the run passed"; exit 1; \
	  fi; \
	  grep -q "Scope: .*\.$$expected$$" $$work/run.log || { echo "$$case: $$expected did not fail, see $$work/run.log"; exit 1; }; \
	  echo "$$case: $$expected fails $$(grep -c "Scope: .*\.$$expected$$" $$work/run.log) times," \
	    "other assertions $$(grep "Scope: " $$work/run.log | grep -vc "\.$$expected$$")," \
	    "bench $$(grep -o 'BENCH [A-Z]*' $$work/run.log | tail -n 1)"; \
	done

# Surviving mutants argued equivalent: each sed script of tests/cases/mutants
# edits a copy of the RTL as the sign-off's mutant did, and the synthesized
# netlist of the unchanged RTL must be proved equal to that copy
MUTANT_DIR := $(FLOW_BUILD)/mutant_equivalence

.PHONY: mutant-equivalence
mutant-equivalence: $(NETLIST)
	@for case in tests/cases/mutants/*.sed; do \
	  work=$(abspath $(MUTANT_DIR))/$$(basename $$case .sed); \
	  rm -rf $$work; mkdir -p $$work/rtl; changed=0; \
	  for file in $(RTL_FILES); do \
	    sed -f $$case $$file > $$work/$$file; cmp -s $$file $$work/$$file || changed=$$((changed + 1)); \
	  done; \
	  test $$changed -eq 1 || { echo "$$case: changes $$changed RTL files, not one"; exit 1; }; \
	  tclsh tools/equivalence.tcl $(NETLIST) $$work/proof $(addprefix $$work/,$(RTL_FILES)) \
	    || { echo "$$case: not proved equivalent"; exit 1; }; \
	  echo "$$case: proved equivalent"; \
	done
