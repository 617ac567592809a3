# The project's own sign-off checks, for what the sign-off command does not measure

PYTHON_EXE ?= python3
CHECK_NETLIST ?= $(FLOW_BUILD)/synth/fortepiano_chip.v
CHECK_PLACED_DEF ?= $(FLOW_BUILD)/fortepiano_placed.def
FINAL_DEF ?= build/flow/final/fortepiano_chip.def
FINAL_GDS ?= build/flow/final/fortepiano_chip.gds
# Parasitics as the sign-off extracted them, one file a corner
FINAL_SPEF ?= $(SIGNOFF_OUT)/parasitics/{corner}.spef

# The routed layout once it is written, with its tree and parasitics, and the
# placed one until then
CHECK_DEF = $(if $(wildcard $(FINAL_DEF)),$(FINAL_DEF),$(CHECK_PLACED_DEF))
CHECK_TIMING = $(if $(wildcard $(FINAL_DEF)),--tree --spef $(FINAL_SPEF))
CHECK_TOP_LAYOUT = $(if $(wildcard $(FINAL_GDS)),$(FINAL_GDS),$(CHECK_DEF))

CHECKS = check-laser-skew check-utilization check-tm2-spacing check-clock-slew check-top-layer \
  check-bond-list check-board-timing check-floorplan reset-sim check-fill-timing check-laser-reset
FAIL_CASES = fail-case-laser-skew fail-case-utilization fail-case-tm2-spacing fail-case-clock-slew \
  fail-case-top-layer fail-case-bond-list fail-case-board-timing fail-case-floorplan fail-case-reset-sim \
  fail-case-power fail-case-fill-timing fail-case-reduction-paths fail-case-laser-reset

.PHONY: checks checks-fail-cases layout-checks $(CHECKS) $(FAIL_CASES)
.NOTPARALLEL: checks checks-fail-cases layout-checks

# Every check runs, and the target fails if any of them failed
checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  echo "=== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

check-laser-skew:
	scripts/check_laser_skew --out $(CHECKS_OUT)/laser_skew $(CHECK_TIMING) $(CHECK_DEF)

check-utilization:
	scripts/check_utilization $(CHECK_NETLIST) $(CHECK_DEF) $(CHECKS_OUT)/utilization/utilization.log

check-tm2-spacing:
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(CHECK_TOP_LAYOUT) --markers $(CHECKS_OUT)/tm2_spacing/markers.txt

check-clock-slew:
	scripts/check_clock_slew --out $(CHECKS_OUT)/clock_slew $(CHECK_TIMING) $(CHECK_DEF)

# On the routed layout only: a placed one has no wiring to judge
check-top-layer:
	$(PYTHON_EXE) scripts/check_top_layer.py --config $(SIGNOFF_CONFIG) $(FINAL_DEF)

check-bond-list:
	scripts/check_bond_list $(CHECK_DEF) flow/pinout.csv $(CHECKS_OUT)/bond_list.csv

check-board-timing:
	scripts/check_board_timing --out $(CHECKS_OUT)/board_timing $(CHECK_TIMING) $(CHECK_DEF)

check-floorplan:
	scripts/check_floorplan $(CHECK_DEF)

# rst_n reaches las_clk_q and the laser pad flops only through clk_core flops,
# in functional mode, on the synthesized netlist
PDK_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LASER_RESET_LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(PDK_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(PDK_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
LASER_RESET = $(PYTHON_EXE) scripts/check_laser_reset.py --liberty $(LASER_RESET_LIBERTY) \
  --hold test_mode=0 --hold scan_en=0

check-laser-reset:
	$(LASER_RESET) $(CHECK_NETLIST)

# Standard-cell growth from the synthesized netlist to the final layout, by
# class; a report, not a check
.PHONY: growth-classes
growth-classes:
	$(PYTHON_EXE) scripts/growth_classes.py $(CHECK_NETLIST) $(FINAL_DEF) --placed $(CHECK_PLACED_DEF)

# Setup and hold of the final layout with the GDS's metal fill in the
# extraction and without it, beside the sign-off's slack check, which
# extracts the DEF alone. The sign-off's extraction leaves DEF fill out, so
# the layout tool extracts here.
FILL_TIMING_OUT ?= $(CHECKS_OUT)/fill_timing
FILL_TIMING = CHECK_TOOL=$(OPENROAD_EXE) scripts/check_fill_timing

.PHONY: fill-timing
fill-timing: check-fill-timing
check-fill-timing:
	$(FILL_TIMING) --out $(FILL_TIMING_OUT) $(FINAL_DEF) $(FINAL_GDS)

# Setup paths into mbist's reduction flops in func mode at the slow corner,
# each with the common clock point of its launch and capture clock paths
# (design review, row P5). It reads the sign-off's parasitics and its timing
# table, whose slack each path must equal. A record of the sign-off's
# timing, run beside the own checks of make signoff, not among them.
REDUCTION_OUT ?= $(CHECKS_OUT)/reduction_paths
REDUCTION_STA = $(firstword $(wildcard $(SIGNOFF_OUT)/timing/func/slow_*/sta.tsv))
REDUCTION_PATHS = scripts/check_reduction_paths --sta "$(REDUCTION_STA)"

.PHONY: reduction-paths
reduction-paths:
	$(REDUCTION_PATHS) --out $(REDUCTION_OUT) --tree --spef $(FINAL_SPEF) $(FINAL_DEF)

# Own checks of one layout, each headed by the layout it judges. LAYOUT names
# it, and FINAL_DEF, FINAL_GDS, FINAL_NETLIST, SIGNOFF_OUT and CHECKS_OUT
# point at its files. Scan shift and reset are simulated on its final
# netlist. Every check runs, and the target fails if any of them failed.
LAYOUT ?= the final layout
FINAL_NETLIST ?= $(FLOW_BUILD)/netlists/6_final.v
LAYOUT_CHECKS = scan-sim-netlist $(CHECKS)

layout-checks:
	@mkdir -p $(CHECKS_OUT)
	@failed=""; \
	for check in $(LAYOUT_CHECKS); do \
	  echo "=== $$check on $(LAYOUT): $(FINAL_DEF)"; \
	  $(MAKE) --no-print-directory $$check SCAN_DIR=$(CHECKS_OUT)/scan_sim RESET_SIM_NETLIST=$(FINAL_NETLIST) \
	    RESET_SIM_LOG=$(CHECKS_OUT)/reset_sim/reset_sim.log || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; else echo "own checks passed"; fi \
	  > $(CHECKS_OUT)/verdict.txt; \
	echo "$(LAYOUT): $$(cat $(CHECKS_OUT)/verdict.txt)"; \
	test -z "$$failed"

# Bad cases
# Each check must fail on its own bad case, with the FAIL line that the case
# is about. A case that changes nothing in its input fails too.
CASES_OUT = $(CHECKS_OUT)/cases

# Case input by sed: case, input, output
define derive_case
@mkdir -p $(dir $(3))
sed -f $(1) $(2) > $(3)
@if cmp -s $(2) $(3); then echo "FAIL  $(1) changes nothing in $(2)"; exit 1; fi
endef

# Expected failure: name, expected FAIL line, command
define expect_failure
@mkdir -p $(CASES_OUT)
@if $(3) > $(CASES_OUT)/$(1).txt 2>&1; then \
  echo "FAIL  $(1): the check passed its bad case, see $(CASES_OUT)/$(1).txt"; exit 1; \
fi
@if ! grep -E '$(2)' $(CASES_OUT)/$(1).txt; then \
  echo "FAIL  $(1): the check failed, but not on its case"; tail -n 5 $(CASES_OUT)/$(1).txt; exit 1; \
fi
@echo "PASS  $(1): fails on its bad case"
endef

checks-fail-cases:
	@failed=""; \
	for case in $(FAIL_CASES); do \
	  echo "=== $$case"; \
	  $(MAKE) --no-print-directory $$case || failed="$$failed $$case"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad cases not caught:$$failed"; exit 1; fi; \
	echo "checks-fail-cases: every check failed on its bad case"

fail-case-laser-skew:
	$(call derive_case,tests/cases/laser_skew/las_valid_4ma.sed,$(CHECK_DEF),$(CASES_OUT)/laser_skew.def)
	$(call expect_failure,laser_skew,^FAIL  slow/las_valid: ,\
	  scripts/check_laser_skew --out $(CASES_OUT)/laser_skew $(CHECK_TIMING) $(CASES_OUT)/laser_skew.def)
	$(call expect_failure,laser_skew_derate,^FAIL  slow/las_[a-z]+(\[[0-9]+\])?: window -[1-9][0-9]*\.[0-9]+ to ,\
	  scripts/check_laser_skew --out $(CASES_OUT)/laser_skew_derate $(CHECK_TIMING) \
	    --extra-sdc tests/cases/laser_skew/derate_10pct.sdc $(CHECK_DEF))

fail-case-utilization:
	$(call derive_case,tests/cases/utilization/short_core.sed,$(CHECK_DEF),$(CASES_OUT)/utilization.def)
	$(call expect_failure,utilization,^FAIL  utilization/starting: ,\
	  scripts/check_utilization $(CHECK_NETLIST) $(CASES_OUT)/utilization.def $(CASES_OUT)/utilization/utilization.log)

# The DEF case also writes its TopMetal2 as a GDS, so that both readers are seen to fail
fail-case-tm2-spacing:
	$(call expect_failure,tm2_spacing,^FAIL  TM2.bR: ,\
	  $(PYTHON_EXE) scripts/check_tm2_spacing.py tests/cases/tm2_spacing/close_straps.def \
	    --markers $(CASES_OUT)/tm2_spacing/markers.txt --save-gds $(CASES_OUT)/tm2_spacing/close_straps.gds)
	$(call expect_failure,tm2_spacing_gds,^FAIL  TM2.bR: ,\
	  $(PYTHON_EXE) scripts/check_tm2_spacing.py $(CASES_OUT)/tm2_spacing/close_straps.gds \
	    --markers $(CASES_OUT)/tm2_spacing/markers_gds.txt)

# The SDC cases stop the clock at every clock gate, or slow every edge that
# a gate drives, so the pins behind the gates must be found by structure
fail-case-clock-slew:
	$(call derive_case,tests/cases/clock_slew/weak_clock_buffer.sed,$(CHECK_DEF),$(CASES_OUT)/clock_slew.def)
	$(call expect_failure,clock_slew,^FAIL  func/slow_1p08V_125C: .*; nets driven by .* .sg13g2_buf_1. fanout,\
	  scripts/check_clock_slew --out $(CASES_OUT)/clock_slew $(CHECK_TIMING) $(CASES_OUT)/clock_slew.def)
	$(call expect_failure,clock_slew_gates_stopped,^FAIL  func/slow_1p08V_125C/network: [0-9]+ of [0-9]+ pins .* carry no clock,\
	  scripts/check_clock_slew --out $(CASES_OUT)/clock_slew_gates_stopped $(CHECK_TIMING) \
	    --extra-sdc tests/cases/clock_slew/gates_pass_no_clock.sdc $(CHECK_DEF))
	$(call expect_failure,clock_slew_behind_gates,^FAIL  func/slow_1p08V_125C: [0-9]+ of [0-9]+ clock pins over the limit .[1-9][0-9]* behind,\
	  scripts/check_clock_slew --out $(CASES_OUT)/clock_slew_behind_gates $(CHECK_TIMING) \
	    --extra-sdc tests/cases/clock_slew/slow_behind_gates.sdc $(CHECK_DEF))

fail-case-top-layer:
	$(call derive_case,tests/cases/top_layer/metal3_to_topmetal1.sed,$(FINAL_DEF),$(CASES_OUT)/top_layer.def)
	$(call expect_failure,top_layer,^FAIL  TopMetal1: 1 wires ,\
	  $(PYTHON_EXE) scripts/check_top_layer.py $(CASES_OUT)/top_layer.def)

# Fill and decap cells are not counted, so the routed DEF's utilization must
# still rise over the bar when its core is cut
fail-case-floorplan:
	$(call derive_case,tests/cases/utilization/short_core.sed,$(CHECK_DEF),$(CASES_OUT)/floorplan.def)
	$(call expect_failure,floorplan,^FAIL  utilization: ,scripts/check_floorplan $(CASES_OUT)/floorplan.def)

fail-case-bond-list:
	$(call derive_case,tests/cases/bond_list/swapped_pads.sed,$(CHECK_DEF),$(CASES_OUT)/bond_list.def)
	$(call expect_failure,bond_list,^FAIL  lead/51: ,\
	  scripts/check_bond_list $(CASES_OUT)/bond_list.def flow/pinout.csv $(CASES_OUT)/bond_list/bond_list.csv)

fail-case-board-timing:
	$(call derive_case,tests/cases/board_timing/las_data5_4ma.sed,$(CHECK_DEF),$(CASES_OUT)/board_timing.def)
	$(call expect_failure,board_timing,^FAIL  slow/las_data\[5\] setup ,\
	  scripts/check_board_timing --out $(CASES_OUT)/board_timing $(CHECK_TIMING) $(CASES_OUT)/board_timing.def)

fail-case-reset-sim:
	$(call derive_case,tests/cases/reset_sim/las_valid_open.sed,$(CHECK_NETLIST),$(CASES_OUT)/reset_sim.v)
	$(call expect_failure,reset_sim,^FAIL  las_valid: ,\
	  $(MAKE) --no-print-directory reset-sim RESET_SIM_NETLIST=$(CASES_OUT)/reset_sim.v \
	    RESET_SIM_LOG=$(CASES_OUT)/reset_sim/reset_sim.log)

# The RTL with the laser group's reset asserting at once, synthesized
fail-case-laser-reset:
	$(MAKE) --no-print-directory synth-case SYNTH_CASE=tests/cases/laser_reset/laser_reset_asynchronous.sed \
	  SYNTH_CASE_DIR=$(CASES_OUT)/laser_reset
	$(call expect_failure,laser_reset,^FAIL  u_core.u_laser_out.las_clk_q: rst_n reaches the asynchronous pin ,\
	  $(LASER_RESET) $(CASES_OUT)/laser_reset/fortepiano_chip.v)

# Power record
# The sign-off's instance report and activity of one layout, by class, unit
# and register group, into the generated part of the record OUT. RUN names
# the run. The layout is that of SIGNOFF_OUT, FINAL_NETLIST and FINAL_DEF.
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_LIB)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PDK_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
POWER_GROUPS ?= $(CHECKS_OUT)/power/groups.tsv

# Gating of these units is planned already. The las_clk toggle flop and the
# laser pad flops stay on the free clock.
POWER_PLANNED_UNITS ?= loop_filter position_gen resampler mbist
POWER_KEEP_FREE ?= laser_out.las_data_q[*] laser_out.las_valid_q laser_out.las_clk_q

POWER_ARGUMENTS = --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --liberty $(POWER_LIBERTY) \
  --planned-unit $(POWER_PLANNED_UNITS) --keep-free $(foreach pattern,$(POWER_KEEP_FREE),'$(pattern)')

.PHONY: power-record
power-record:
	$(if $(RUN),,$(error name the run that the figures come from, as RUN=NAME))
	$(if $(OUT),,$(error name the record to write, as OUT=FILE))
	@mkdir -p $(dir $(POWER_GROUPS))
	$(PYTHON_EXE) scripts/power_record.py --signoff $(SIGNOFF_OUT) $(POWER_ARGUMENTS) \
	  --run $(RUN) --out $(OUT) --groups $(POWER_GROUPS)

# Sign-off inputs of a bad case, linked to the real ones but for the file
# that the case derives: folder, derived file
define power_case_inputs
@rm -rf $(1)
@mkdir -p $(1)/power $(1)/activity
@for file in report.json power/mode.sdc power/instances.tsv activity/activity.tcl; do \
  if [ "$$file" != "$(2)" ]; then ln -s $(abspath $(SIGNOFF_OUT))/$$file $(1)/$$file; fi; \
done
endef

POWER_CASES = $(CASES_OUT)/power

fail-case-power:
	$(call power_case_inputs,$(POWER_CASES)/sums,power/instances.tsv)
	$(call derive_case,tests/cases/power/flop_at_1mw.sed,$(SIGNOFF_OUT)/power/instances.tsv,$(POWER_CASES)/sums/power/instances.tsv)
	$(call expect_failure,power_sums,^  sequential_power_mw: sequential instances add up to ,\
	  $(PYTHON_EXE) scripts/power_record.py --signoff $(POWER_CASES)/sums $(POWER_ARGUMENTS) \
	    --run bad-case --out $(POWER_CASES)/sums/record.rst)
	$(call power_case_inputs,$(POWER_CASES)/activity,activity/activity.tcl)
	$(call derive_case,tests/cases/power/clock_rate_cut.sed,$(SIGNOFF_OUT)/activity/activity.tcl,$(POWER_CASES)/activity/activity/activity.tcl)
	$(call expect_failure,power_activity,^FAIL  power record: .*activity.tcl:[0-9]+: unparsed line ,\
	  $(PYTHON_EXE) scripts/power_record.py --signoff $(POWER_CASES)/activity $(POWER_ARGUMENTS) \
	    --run bad-case --out $(POWER_CASES)/activity/record.rst)
	$(call power_case_inputs,$(POWER_CASES)/missing,report.json)
	$(call expect_failure,power_missing,^FAIL  power record: sign-off report .* is missing,\
	  $(PYTHON_EXE) scripts/power_record.py --signoff $(POWER_CASES)/missing $(POWER_ARGUMENTS) \
	    --run bad-case --out $(POWER_CASES)/missing/record.rst)

# Cases on the fill that the last make fill-timing wrote into the DEF, on
# the flow's GDS before its fill, and with the sign-off's extraction
FILL_CASES_OUT = $(CASES_OUT)/fill_timing
fail-case-fill-timing:
	$(call derive_case,tests/cases/fill_timing/no_fill.sed,$(FILL_TIMING_OUT)/filled.def,$(FILL_CASES_OUT)/no_fill.def)
	$(call expect_failure,fill_timing_no_fill,^FAIL  fill: .* holds no fill$$,\
	  $(FILL_TIMING) --out $(FILL_CASES_OUT)/no_fill --filled-def $(FILL_CASES_OUT)/no_fill.def $(FINAL_DEF) $(FINAL_GDS))
	$(call derive_case,tests/cases/fill_timing/fill_on_unknown_layer.sed,$(FILL_TIMING_OUT)/filled.def,\
	  $(FILL_CASES_OUT)/unknown_layer.def)
	$(call expect_failure,fill_timing_unknown_layer,^FAIL  def: .* could not be read,\
	  $(FILL_TIMING) --out $(FILL_CASES_OUT)/unknown_layer --filled-def $(FILL_CASES_OUT)/unknown_layer.def \
	    $(FINAL_DEF) $(FINAL_GDS))
	$(call derive_case,tests/cases/fill_timing/fill_on_gatpoly.sed,$(FILL_TIMING_OUT)/filled.def,$(FILL_CASES_OUT)/gatpoly.def)
	$(call expect_failure,fill_timing_gatpoly,^FAIL  fill/[A-Za-z0-9_]+: the extraction failed,\
	  $(FILL_TIMING) --out $(FILL_CASES_OUT)/gatpoly --filled-def $(FILL_CASES_OUT)/gatpoly.def $(FINAL_DEF) $(FINAL_GDS))
	$(call expect_failure,fill_timing_unfilled_gds,^FAIL  fill: .* holds no metal fill,\
	  $(FILL_TIMING) --out $(FILL_CASES_OUT)/unfilled_gds $(FINAL_DEF) $(ECO_RESULTS)/6_final.gds)
	$(call expect_failure,fill_timing_signoff_extraction,^FAIL  extraction/[A-Za-z0-9_]+: the fill changed no capacitance,\
	  CHECK_TOOL=openroad scripts/check_fill_timing --out $(FILL_CASES_OUT)/signoff_extraction \
	    --filled-def $(FILL_TIMING_OUT)/filled.def $(FINAL_DEF) $(FINAL_GDS))

# Flops behind the March gate in place of the reduction flops; the typical
# corner's parasitics under the slow corner's Liberty; no sign-off table;
# the reduction flops clocked off their SRAM's leaf, as in release 2.1; a
# reason left empty; a clock-path slew limit that no leaf meets
REDUCTION_CASES_OUT = $(CASES_OUT)/reduction_paths
fail-case-reduction-paths:
	@mkdir -p $(REDUCTION_CASES_OUT)/off_leaf
	$(PYTHON_EXE) tests/cases/reduction_paths/off_leaf.py $(FINAL_DEF) $(REDUCTION_CASES_OUT)/off_leaf/fortepiano_chip.def
	$(call expect_failure,reduction_paths_off_leaf,^FAIL  slow/.*: common point .*not the SRAM.s clock leaf,\
	  $(REDUCTION_PATHS) --out $(REDUCTION_CASES_OUT)/off_leaf --tree --spef $(FINAL_SPEF) \
	    $(REDUCTION_CASES_OUT)/off_leaf/fortepiano_chip.def)
	$(call expect_failure,reduction_paths_empty_reason,^FAIL  reasons: unreadable line,\
	  $(REDUCTION_PATHS) --reasons tests/cases/reduction_paths/empty_reason.tsv \
	    --out $(REDUCTION_CASES_OUT)/empty_reason --tree --spef $(FINAL_SPEF) $(FINAL_DEF))
	$(call expect_failure,reduction_paths_leaf_slew,^FAIL  slow/.*: slew on the SRAM.s clock leaf,\
	  $(REDUCTION_PATHS) --extra-sdc tests/cases/reduction_paths/tight_leaf_slew.sdc \
	    --out $(REDUCTION_CASES_OUT)/leaf_slew --tree --spef $(FINAL_SPEF) $(FINAL_DEF))
	$(call expect_failure,reduction_paths_march_gate,^FAIL  slow/.*: the clock paths pass clock gates,\
	  $(REDUCTION_PATHS) $$(cat tests/cases/reduction_paths/behind_march_gate.args) \
	    --out $(REDUCTION_CASES_OUT)/march_gate --tree --spef $(FINAL_SPEF) $(FINAL_DEF))
	$(call expect_failure,reduction_paths_typical_spef,^FAIL  slow/.*differs from the sign-off.s,\
	  $(REDUCTION_PATHS) --out $(REDUCTION_CASES_OUT)/typical_spef --tree \
	    --spef "$(firstword $(wildcard $(SIGNOFF_OUT)/parasitics/typ_*.spef))" $(FINAL_DEF))
	$(call expect_failure,reduction_paths_no_table,^FAIL  sta: no sign-off timing table given,\
	  scripts/check_reduction_paths --sta "" --out $(REDUCTION_CASES_OUT)/no_table --tree --spef $(FINAL_SPEF) $(FINAL_DEF))
