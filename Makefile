# Fortepiano-LBS: synthesis and layout
#
# Each step has a key, the hash of its own inputs and of the key of the step
# before it. A key file is rewritten only when its hash changes, so a step is
# redone when the content of an input changes and never for a date alone.

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export FLOW_HOME PDK_ROOT

# Level: fortepiano (release 2.0, LAGS = 8, design.json) or its derivative
# fortepiano_lags16 (LAGS = 16, designs/fortepiano_lags16.json), each with
# its sign-off configuration signoff/LEVEL.toml and a build folder of its own
LEVEL  ?= fortepiano
LEVELS ?= fortepiano fortepiano_lags16
ifeq ($(LEVEL),fortepiano)
DESIGN_JSON ?= design.json
FLOW_BUILD  ?= build/flow
CHECKS_OUT  ?= build/checks
else
DESIGN_JSON ?= designs/$(LEVEL).json
FLOW_BUILD  ?= build/$(LEVEL)
CHECKS_OUT  ?= $(FLOW_BUILD)/checks
endif
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT    ?= build/signoff/$(LEVEL)
SDC            ?= constraints/func.sdc
export LEVEL SIGNOFF_CONFIG

NUM_CORES  ?= 8
KEYS       := $(FLOW_BUILD)/keys
NETLIST    := $(FLOW_BUILD)/synth/fortepiano_chip.v
ORFS_WORK  := $(abspath $(FLOW_BUILD)/orfs)
RESULTS    := $(ORFS_WORK)/results/ihp-sg13g2/fortepiano/base
PLACED_DEF := $(FLOW_BUILD)/fortepiano_placed.def
TIMING     := $(FLOW_BUILD)/place_timing.rpt
PICTURE    := $(FLOW_BUILD)/fortepiano_placed.png

SDC_FILES = $(wildcard $(dir $(SDC))*.sdc)
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
# The level's defines (FORTEPIANO_LAGS), as NAME=VALUE words, for every tool
# that reads the RTL
RTL_DEFINES := $(shell python3 -c 'import json, sys; \
  print(" ".join(f"{k}={v}" for k, v in (json.load(open(sys.argv[1])).get("defines") or {}).items()))' $(DESIGN_JSON))
export RTL_DEFINES

.PHONY: all synth floorplan place route final gds picture times clean-flow FORCE
all: place picture

include tools/tools.mk
include scripts/checks.mk

# Writes the hash of the output of the given commands into a key file, and
# replaces the file only when the hash differs
define write_key
@mkdir -p $(KEYS)
@{ $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "$(notdir $(1)) changed"; fi
endef

# Synthesis
$(KEYS)/synth.key: FORCE
	$(call write_key,$@,sha256sum $(DESIGN_JSON) $(RTL_FILES) $(SDC_FILES) tools/synth.tcl)

$(KEYS)/netlist.key: $(NETLIST) FORCE
	$(call write_key,$@,sha256sum $(NETLIST) $(SDC_FILES))

synth: $(NETLIST)

# The stock flow, on this design's configuration
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
  FLOW_NETLIST=$(abspath $(NETLIST)) FLOW_SDC=$(abspath $(SDC)) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# Key of a step: step, step before, inputs of its own
define key
$(KEYS)/$(1).key: $(KEYS)/$(2).key FORCE
	$$(call write_key,$$@,cat $(KEYS)/$(2).key; sha256sum $(3))
endef

# Layout step of the stock flow, which leaves its database in $(RESULTS):
# step, step before, inputs of its own, copies that later steps read
define stage
$(call key,$(1),$(2),$(3))
$(KEYS)/$(1).done: $(KEYS)/$(1).key $(if $(filter netlist,$(2)),,$(KEYS)/$(2).done)
	+$$(ORFS) do-$(1) $(4)
	@touch $$@
endef

LAYOUT_COMMON = flow/config.mk tools/tools.mk

$(eval $(call stage,1_synth,netlist,$(LAYOUT_COMMON)))
$(eval $(call stage,2_1_floorplan,1_synth,flow/floorplan.tcl flow/pad_ring.tcl flow/pinout.csv flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl))
$(eval $(call stage,2_2_floorplan_macro,2_1_floorplan,flow/macro_place.tcl))
$(eval $(call stage,2_3_floorplan_tapcell,2_2_floorplan_macro))
$(eval $(call stage,2_4_floorplan_pdn,2_3_floorplan_tapcell,flow/pdn.tcl flow/pdn_check.tcl,do-2_floorplan do-2_floorplan.sdc))
$(eval $(call stage,3_1_place_gp_skip_io,2_4_floorplan_pdn,flow/scan_stitch.tcl flow/split_evenly.tcl))
$(eval $(call stage,3_2_place_iop,3_1_place_gp_skip_io))
$(eval $(call stage,3_3_place_gp,3_2_place_iop,flow/laser_clock.tcl))
$(eval $(call stage,3_4_place_resized,3_3_place_gp,tools/repair_parts.tcl))
$(eval $(call stage,3_5_place_dp,3_4_place_resized,,do-3_place do-3_place.sdc))
$(eval $(call stage,4_1_cts,3_5_place_dp,flow/reset_tree.tcl flow/split_evenly.tcl flow/reset_nets.tcl flow/post_cts.tcl flow/reduction_leaves.tcl flow/laser_leaves.tcl flow/corner_slack.tcl,do-4_cts))
$(eval $(call stage,5_1_grt,4_1_cts,flow/global_route.tcl flow/antennas.tcl flow/macro_ties.tcl flow/split_evenly.tcl flow/reset_nets.tcl))
$(eval $(call stage,5_2_route,5_1_grt,flow/fill_cells.tcl))
$(eval $(call stage,5_3_fillcell,5_2_route,,do-5_route do-5_route.sdc))
$(eval $(call stage,6_1_fill,5_3_fillcell,,do-6_1_fill.sdc do-6_final.sdc))
$(eval $(call stage,6_report,6_1_fill))
$(eval $(call stage,gds,6_report))

# Hold ECO on the routed database, and its GDS, in a flow variant of their own
ECO_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/fortepiano/eco
ECO_LOG     := $(ORFS_WORK)/logs/ihp-sg13g2/fortepiano/eco/7_1_eco_hold.log

.PHONY: eco
eco: $(KEYS)/eco_hold.done
	@grep -E '^(Hold ECO|Scan enable ECO|Slack by corner|Parasitics of)|^  (slow|typ|fast) ' $(ECO_LOG)

$(eval $(call key,eco_hold,6_report,flow/eco_hold.tcl flow/corner_rc.tcl flow/reset_nets.tcl))
$(KEYS)/eco_hold.done: $(KEYS)/eco_hold.key $(KEYS)/6_report.done
	rm -f $(ECO_RESULTS)/6_final.*
	+$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_hold.tcl RUN_LOG_NAME_STEM=7_1_eco_hold \
	  ROUTED_RESULTS=$(RESULTS) > /dev/null
	@grep -E '^(Hold ECO|Scan enable ECO|Parasitics of)' $(ECO_LOG)
	@touch $@

$(eval $(call key,eco_gds,eco_hold,flow/config.mk))
$(KEYS)/eco_gds.done: $(KEYS)/eco_gds.key $(KEYS)/eco_hold.done
	+$(ORFS) FLOW_VARIANT=eco do-gds
	@touch $@

# The netlist and constraints enter the stock flow as its synthesis results.
# The constraints are sourced from their own folder, since they source files
# beside them.
$(RESULTS)/1_2_yosys.v: $(KEYS)/netlist.key
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(SDC))' > $(RESULTS)/1_2_yosys.sdc
$(KEYS)/1_synth.done: $(RESULTS)/1_2_yosys.v

floorplan: $(KEYS)/2_4_floorplan_pdn.done
	@sed -n '/^Floorplan derivation/,/utilization/p' $(ORFS_WORK)/logs/ihp-sg13g2/fortepiano/base/2_1_floorplan.log

place: $(KEYS)/3_5_place_dp.done $(PLACED_DEF) $(TIMING)
	@grep -E 'GPL-10(14|18|19)' $(ORFS_WORK)/logs/ihp-sg13g2/fortepiano/base/3_3_place_gp.log; head -3 $(TIMING)

# Run time and memory of each layout step
times:
	@$(FLOW_HOME)/util/genElapsedTime.py -d $(ORFS_WORK)/logs/ihp-sg13g2/fortepiano/base 2>&1 | grep -v "^No elapsed"

# Placed design as DEF, and its timing at the slow corner
$(eval $(call key,write_def,3_5_place_dp,flow/write_def.tcl))
$(PLACED_DEF): $(KEYS)/write_def.key | $(KEYS)/3_5_place_dp.done
	+$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_def.tcl RUN_LOG_NAME_STEM=3_9_write_def \
	  PLACED_DEF=$(abspath $@) > /dev/null

$(eval $(call key,timing,3_5_place_dp,flow/report_timing.tcl))
$(TIMING): $(KEYS)/timing.key | $(KEYS)/3_5_place_dp.done
	+$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_9_report_timing \
	  TIMING_REPORT=$(abspath $@) > /dev/null
	@sed -n '1,3p' $@

# Placed timing of the lag array (point broadcast, lag sums, holding-bank read)
LAG_PATHS := $(FLOW_BUILD)/lag_paths.rpt
.PHONY: lag-paths
lag-paths: $(LAG_PATHS)
	@cat $<
$(eval $(call key,lag_paths,3_5_place_dp,flow/lag_paths.tcl))
$(LAG_PATHS): $(KEYS)/lag_paths.key | $(KEYS)/3_5_place_dp.done
	+$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lag_paths.tcl RUN_LOG_NAME_STEM=3_9_lag_paths \
	  LAG_PATHS_REPORT=$(abspath $@) > /dev/null

# Picture of a DEF, drawn by OpenROAD: DEF, log name, width in pixels,
# signal wires shown (1) or not (0), and the script if not flow/picture.tcl.
# A palette of 32 colours keeps the file near 100 KB.
define draw_picture
	+QT_QPA_PLATFORM=offscreen $(ORFS) run RUN_SCRIPT=$(CURDIR)/$(or $(5),flow/picture.tcl) \
	  RUN_LOG_NAME_STEM=$(2) OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui \
	  PICTURE_DEF=$(abspath $(1)) PICTURE_WIDTH=$(3) PICTURE_WIRES=$(4) \
	  PICTURE_FILE=$(abspath $(@:.png=_full.png)) > /dev/null
	convert $(@:.png=_full.png) -colors 32 $@
	@ls -l $@
endef

# Picture of the placed chip
picture: $(PICTURE)
$(eval $(call key,picture,write_def,flow/picture.tcl flow/die_picture.tcl))
$(PICTURE): $(KEYS)/picture.key $(PLACED_DEF)
	$(call draw_picture,$(PLACED_DEF),3_9_picture,800,0)

# The placed chip with the lag array's registers in colour, and its
# congestion map
UNIT_PICTURE       := $(FLOW_BUILD)/fortepiano_lag_array.png
CONGESTION_PICTURE := $(FLOW_BUILD)/fortepiano_congestion.png
.PHONY: placed-pictures
placed-pictures: $(UNIT_PICTURE) $(CONGESTION_PICTURE)
$(eval $(call key,unit_picture,write_def,flow/unit_picture.tcl flow/die_picture.tcl))
$(UNIT_PICTURE): $(KEYS)/unit_picture.key $(PLACED_DEF)
	$(call draw_picture,$(PLACED_DEF),3_9_unit_picture,800,0,flow/unit_picture.tcl)
$(eval $(call key,congestion_picture,write_def,flow/congestion_picture.tcl flow/die_picture.tcl flow/fastroute.tcl))
$(CONGESTION_PICTURE): $(KEYS)/congestion_picture.key $(PLACED_DEF)
	$(call draw_picture,$(PLACED_DEF),3_9_congestion_picture,600,0,flow/congestion_picture.tcl)

# Routed design, timing and power report, and the routed picture
route: $(KEYS)/5_3_fillcell.done
	@grep -E 'Number of violations|Slack by corner|^  (slow|fast) ' \
	  $(ORFS_WORK)/logs/ihp-sg13g2/fortepiano/base/4_1_cts.log \
	  $(ORFS_WORK)/logs/ihp-sg13g2/fortepiano/base/5_1_grt.log \
	  $(ORFS_WORK)/logs/ihp-sg13g2/fortepiano/base/5_2_route.log | tail -n 12

# Sign-off files: the routed DEF, and the merged GDS (cells, pads, bond
# pads and SRAMs) with the kit's seal ring and metal fill, then our own
# front-end fill and a denser Metal2 to Metal5 fill inside the pad ring,
# all in its top cell
FINAL_DIR   := $(FLOW_BUILD)/final
FINAL_DEF   := $(FINAL_DIR)/fortepiano_chip.def
FINAL_GDS   := $(FINAL_DIR)/fortepiano_chip.gds
GDS_WORK    := $(FLOW_BUILD)/gds
ROUTED_PICTURE := $(FLOW_BUILD)/fortepiano_routed.png
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KLAYOUT_KIT  = KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 klayout -n sg13g2 -zz

final: $(FINAL_DEF) $(FINAL_GDS) $(ROUTED_PICTURE)
gds: $(FINAL_GDS)

$(eval $(call key,final_def,eco_hold,flow/def_names.py))
$(FINAL_DEF): $(KEYS)/final_def.key | $(KEYS)/eco_hold.done
	@mkdir -p $(FINAL_DIR)
	python3 flow/def_names.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.def $@

# The seal ring's PCell takes its width up the die and its length across:
# results folder of the flow variant, work folder; writes the target
define finish_gds
	@mkdir -p $(dir $@) $(2)
	set -- $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(1)/6_final.def); \
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/sealring.py -rd width=$$2 -rd height=$$1 \
	  -rd input=$(1)/6_final.gds -rd output=$(abspath $(2))/sealed.gds \
	  > $(2)/sealring.log 2>&1
	$(KLAYOUT_KIT) -r $(KIT_KLAYOUT)/tech/scripts/filler.py -rd no_activ \
	  -rd output_file=$(abspath $(2))/filled.gds $(abspath $(2))/sealed.gds \
	  > $(2)/filler.log 2>&1
	python3 flow/finish_gds.py $(2)/filled.gds $@
endef
$(eval $(call key,final_gds,eco_gds,flow/finish_gds.py))
$(FINAL_GDS): $(KEYS)/final_gds.key | $(KEYS)/eco_gds.done
	$(call finish_gds,$(ECO_RESULTS),$(GDS_WORK))
	@ls -l $@

# Setup slack lost from the last repair's estimate behind the clock tree to
# the global routes and the sign-off's slack (func mode, slow corner), for
# the ends under SETUP_LOSS_BELOW ns in the sign-off
SETUP_LOSS_DIR   ?= $(FLOW_BUILD)/setup_loss
SETUP_LOSS_BELOW ?= 0.35
.PHONY: setup-loss
setup-loss: | $(KEYS)/5_1_grt.done
	@mkdir -p $(SETUP_LOSS_DIR)
	+$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=9_stage_slack_cts \
	  STAGE_DB=$(RESULTS)/4_cts.odb STAGE_PARASITICS=placement STAGE_SLACK_MAX=1.0 \
	  STAGE_SLACK_TABLE=$(abspath $(SETUP_LOSS_DIR))/cts.tsv > /dev/null
	+$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/stage_slack.tcl RUN_LOG_NAME_STEM=9_stage_slack_grt \
	  STAGE_DB=$(RESULTS)/5_1_grt.odb STAGE_PARASITICS=global_routing STAGE_SLACK_MAX=1.0 \
	  STAGE_SLACK_TABLE=$(abspath $(SETUP_LOSS_DIR))/grt.tsv > /dev/null
	$(PYTHON_EXE) scripts/setup_loss.py --estimate $(SETUP_LOSS_DIR)/cts.tsv --global-route $(SETUP_LOSS_DIR)/grt.tsv \
	  --signoff "$(firstword $(wildcard $(SIGNOFF_OUT)/timing/func/slow_*/sta.tsv))" --below $(SETUP_LOSS_BELOW) \
	  | tee $(SETUP_LOSS_DIR)/setup_loss.txt

# Picture of the routed chip
$(eval $(call key,routed_picture,eco_hold,flow/picture.tcl flow/die_picture.tcl))
$(ROUTED_PICTURE): $(KEYS)/routed_picture.key $(FINAL_DEF)
	$(call draw_picture,$(FINAL_DEF),6_9_picture,900,1)

# Sign-off of each level's final layout, followed by the own checks of that
# layout, the gating proof of its netlist, the reduction paths and the unit
# benches. The own checks run whatever the sign-off says, and the verdict line is kept beside
# the output folder, which every sign-off empties. make equivalence writes
# the final netlist that the scan and reset simulations read. make signoff
# runs every level of LEVELS, one after the other.
SIGNOFF_JOBS ?= 6

.PHONY: signoff signoff-level
signoff:
	@failed=""; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	for level in $(LEVELS); do cat build/signoff/$$level.verdict 2> /dev/null || echo "$$level: no verdict"; done; \
	test -z "$$failed"

signoff-level: final equivalence
	@rm -f $(SIGNOFF_OUT).verdict $(CHECKS_OUT)/verdict.txt
	signoff run $(SIGNOFF_CONFIG) -D build=$(FLOW_BUILD) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT); \
	  signoff=$$?; \
	  $(MAKE) --no-print-directory layout-checks FINAL_NETLIST=$(FLOW_BUILD)/netlists/6_final.v; \
	  own=$$?; \
	  $(MAKE) -k --no-print-directory gating-proof gating-units gating-proof-bad-case reduction-paths unit-benches \
	    UNIT_DIR=$(FLOW_BUILD)/unit > $(CHECKS_OUT)/proof_paths.log 2>&1; \
	  proof=$$?; \
	  grep -E '^(gating_proof: |Verdict: |gating-units: (PASS|FAIL)|reduction_paths: |mbist_requests: |loop_filter: |position_lock: )' \
	    $(CHECKS_OUT)/proof_paths.log | cut -c1-100; \
	  verdict=$$(python3 -c 'import json, sys; print("SIGNOFF", json.load(open(sys.argv[1]))["verdict"])' \
	    $(SIGNOFF_OUT)/report.json 2> /dev/null || echo "no sign-off report"); \
	  proofs=$$(test $$proof -eq 0 && echo "gating proofs with their bad cases, reduction paths and unit benches passed" \
	    || echo "gating proofs, their bad cases, reduction paths or unit benches failed"); \
	  echo "$(SIGNOFF_CONFIG): $$verdict, $$(cat $(CHECKS_OUT)/verdict.txt), $$proofs" | tee $(SIGNOFF_OUT).verdict; \
	  test $$signoff -eq 0 -a $$own -eq 0 -a $$proof -eq 0

# Ratio tables of the ambiguity rule, from the bench's ratio log (+ratio_log) on
# every bench run, gratings of every period and groups of bars, at both levels.
# The bench binaries come from the sign-off's bench check on the RTL.
RATIO_JOBS ?= 4
RATIO_DIR  ?= build/ratio

.PHONY: ratio-table
ratio-table:
	signoff run signoff/fortepiano.toml -D build=build/flow --only bench -j $(RATIO_JOBS) --out $(RATIO_DIR)/bench8
	signoff run signoff/fortepiano_lags16.toml -D build=build/fortepiano_lags16 --only bench -j $(RATIO_JOBS) \
	  --out $(RATIO_DIR)/bench16
	scripts/ratio_runs design.json $(RATIO_DIR)/bench8/bench/obj/bench $(RATIO_DIR)/logs8 $(RATIO_JOBS)
	scripts/ratio_runs designs/fortepiano_lags16.json $(RATIO_DIR)/bench16/bench/obj/bench $(RATIO_DIR)/logs16 \
	  $(RATIO_JOBS)
	python3 scripts/ratio_table.py $(RATIO_DIR)/logs8 $(RATIO_DIR)/logs16 --out runs/ratio_table.rst \
	  --command "make ratio-table"

# Hand-off views of the chip, from the final layout and the sign-off's
# parasitics as they stand. Nothing of the flow is rerun, and a missing
# input fails its view.
HANDOFF_DIR     ?= $(FLOW_BUILD)/handoff
HANDOFF_DEF     := $(FINAL_DEF)
HANDOFF_GDS     := $(FINAL_GDS)
HANDOFF_SIGNOFF := $(SIGNOFF_OUT)
HANDOFF_OWN     := $(CHECKS_OUT)
HANDOFF_THREADS ?= 2
HANDOFF_LOGS    := $(HANDOFF_DIR)/logs
HANDOFF_CHECKS  := $(HANDOFF_DIR)/checks

# Corners and modes as the sign-off's configuration lists them
signoff_list     = $(shell python3 -c 'import sys, tomllib; config = tomllib.load(open(sys.argv[1], "rb")); \
  print(" ".join($(1)))' $(SIGNOFF_CONFIG))
HANDOFF_CORNERS := $(call signoff_list,entry["name"] for entry in config["corner"])
HANDOFF_MODES   := $(call signoff_list,entry["name"] for entry in config["mode"])
mode_sdc         = $(call signoff_list,next(entry["sdc"] for entry in config["mode"] if entry["name"] == "$(1)"))
ifneq ($(filter handoff%,$(MAKECMDGOALS)),)
$(if $(and $(HANDOFF_CORNERS),$(HANDOFF_MODES)),,$(error no corners or modes could be read from $(SIGNOFF_CONFIG)))
endif
HANDOFF_FILL     = $(shell sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)
HANDOFF_DIE      = $(shell awk '/^DIEAREA/ {print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000; exit}' $(HANDOFF_DEF) 2> /dev/null)

# Script in a session of its own: script, log, variables
HANDOFF_ENV = env PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 PDK_ROOT=$(PDK_ROOT) HANDOFF_DEF=$(HANDOFF_DEF) \
  HANDOFF_PINOUT=flow/pinout.csv
HANDOFF_SESSION = $(OPENROAD_EXE) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
define handoff_run
@mkdir -p $(HANDOFF_LOGS)
$(HANDOFF_ENV) $(3) $(or $(4),$(HANDOFF_SESSION)) flow/handoff/$(1) > $(HANDOFF_LOGS)/$(2) 2>&1 \
  || { tail -n 20 $(HANDOFF_LOGS)/$(2); exit 1; }
endef

# The Liberty views' arcs and the layout timing they are held to come from
# the sign-off's own timer, whose figures differ from the layout tool's by a
# few picoseconds at the pads
HANDOFF_STA = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

define require
@test -s $(1) || { echo "handoff: $(1) is missing or empty"; exit 1; }
endef

# make handoff builds the views of every level of LEVELS, each in its build
# folder; make handoff-level those of LEVEL
.PHONY: handoff handoff-level handoff-gds handoff-lef handoff-sdc handoff-liberty handoff-netlist handoff-spef
handoff:
	@for level in $(LEVELS); do $(MAKE) --no-print-directory handoff-level LEVEL=$$level || exit 1; done

handoff-level: handoff-gds handoff-lef handoff-sdc handoff-liberty handoff-netlist handoff-spef
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_SIGNOFF)/report.json $(HANDOFF_GDS)

handoff-gds:
	$(call require,$(HANDOFF_GDS))
	@mkdir -p $(HANDOFF_DIR)/gds
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gds/

handoff-lef:
	$(call require,$(HANDOFF_DEF))
	@mkdir -p $(HANDOFF_DIR)/lef
	$(call handoff_run,abstract.tcl,lef.log,HANDOFF_LEF=$(HANDOFF_DIR)/lef/fortepiano_chip.lef)
	$(call handoff_run,abstract_check.tcl,lef_check.log,HANDOFF_LEF=$(HANDOFF_DIR)/lef/fortepiano_chip.lef \
	  HANDOFF_DIE="$(HANDOFF_DIE)")
	@grep -E '^(FAIL|PASS  (size|pins|obstructions)|abstract:)' $(HANDOFF_LOGS)/lef_check.log

handoff-netlist:
	$(call require,$(HANDOFF_DEF))
	@mkdir -p $(HANDOFF_DIR)/netlist
	$(call handoff_run,netlists.tcl,netlist.log,HANDOFF_NETLIST=$(HANDOFF_DIR)/netlist/fortepiano_chip.v \
	  HANDOFF_PG_NETLIST=$(HANDOFF_DIR)/netlist/fortepiano_chip.pg.v HANDOFF_FILL_CELLS="$(HANDOFF_FILL)")

# The flat SDC of each mode, and the committed files it is read from
define handoff_mode
.PHONY: handoff-sdc-$(1)
handoff-sdc: handoff-sdc-$(1)
handoff-sdc-$(1):
	$$(call require,$$(HANDOFF_DEF))
	@mkdir -p $$(HANDOFF_DIR)/sdc/source
	cp $$(call mode_sdc,$(1)) constraints/common.sdc $$(HANDOFF_DIR)/sdc/source/
	$$(call handoff_run,constraints.tcl,sdc_$(1).log,HANDOFF_CORNER=$$(firstword $$(HANDOFF_CORNERS)) \
	  HANDOFF_SDC="$$(call mode_sdc,$(1))" HANDOFF_SDC_OUT=$$(HANDOFF_DIR)/sdc/fortepiano_chip_$(1).sdc)
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# Each corner's Liberty views, written with only that corner's libraries
# loaded: the max view with the late timing and the min view with the early
# timing. They are read back at the board loads of the functional mode and
# held to the layout's own timing there, and the parasitics are copied.
HANDOFF_BOARD_SDC = $(HANDOFF_DIR)/sdc/fortepiano_chip_func.sdc
handoff_liberty = $(HANDOFF_DIR)/lib/fortepiano_chip_$(1).lib
handoff_min_liberty = $(HANDOFF_DIR)/lib/fortepiano_chip_$(1)_min.lib

# Liberty views of one corner, from the layout tool's model: corner, max
# view, min view, the layout tool's model, extra SDC read after the
# constraints, log name
HANDOFF_TIMING = HANDOFF_SPEF=$(HANDOFF_SIGNOFF)/parasitics/$(1).spef HANDOFF_SDC="$(call mode_sdc,func)" \
  HANDOFF_BOARD_SDC=$(HANDOFF_BOARD_SDC)
define handoff_timing_model
$(call handoff_run,timing_model.tcl,$(6)_model.log,HANDOFF_CORNER=$(1) $(call HANDOFF_TIMING,$(1)) \
  HANDOFF_RAW_LIBERTY=$(strip $(4)) HANDOFF_EXTRA_SDC=$(strip $(5)))
$(call handoff_run,timing_views.tcl,$(6).log,HANDOFF_CORNER=$(1) $(call HANDOFF_TIMING,$(1)) \
  HANDOFF_LIBERTY=$(strip $(2)) HANDOFF_MIN_LIBERTY=$(strip $(3)) \
  HANDOFF_RAW_LIBERTY=$(strip $(4)) HANDOFF_EXTRA_SDC=$(strip $(5)),$(HANDOFF_STA))
endef

# Read-back of a corner's views: corner, max view, min view, arcs listing
define handoff_model_check
$(HANDOFF_ENV) HANDOFF_CORNER=$(1) HANDOFF_LIBERTY=$(strip $(2)) HANDOFF_MIN_LIBERTY=$(strip $(3)) \
  HANDOFF_BOARD_SDC=$(HANDOFF_BOARD_SDC) HANDOFF_ARCS=$(strip $(4)) \
  HANDOFF_LAYOUT_ARCS=$(HANDOFF_CHECKS)/layout_arcs_$(1).txt \
  $(HANDOFF_SESSION) flow/handoff/timing_model_check.tcl
endef

define handoff_corner
.PHONY: handoff-liberty-$(1) handoff-spef-$(1)
handoff-liberty: handoff-liberty-$(1)
handoff-liberty-$(1): handoff-sdc-func
	$$(call require,$$(HANDOFF_SIGNOFF)/parasitics/$(1).spef)
	@mkdir -p $$(HANDOFF_DIR)/lib $$(HANDOFF_CHECKS)
	$$(call handoff_timing_model,$(1),$$(call handoff_liberty,$(1)),$$(call handoff_min_liberty,$(1)),\
	  $$(HANDOFF_CHECKS)/layout_model_$(1).lib,,lib_$(1))
	$$(call handoff_run,layout_arcs.tcl,layout_arcs_$(1).log,HANDOFF_CORNER=$(1) $$(call HANDOFF_TIMING,$(1)) \
	  HANDOFF_LAYOUT_ARCS=$$(HANDOFF_CHECKS)/layout_arcs_$(1).txt,$$(HANDOFF_STA))
	$$(call handoff_model_check,$(1),$$(call handoff_liberty,$(1)),$$(call handoff_min_liberty,$(1)),\
	  $$(HANDOFF_CHECKS)/arcs_$(1).txt) > $$(HANDOFF_LOGS)/lib_check_$(1).log 2>&1 \
	  || { grep -E '^(FAIL|timing_model:)' $$(HANDOFF_LOGS)/lib_check_$(1).log; tail -n 5 $$(HANDOFF_LOGS)/lib_check_$(1).log; exit 1; }
	@grep -E '^(FAIL|NOTE|timing_model:)' $$(HANDOFF_LOGS)/lib_check_$(1).log

handoff-spef: handoff-spef-$(1)
handoff-spef-$(1):
	$$(call require,$$(HANDOFF_SIGNOFF)/parasitics/$(1).spef)
	@mkdir -p $$(HANDOFF_DIR)/spef
	cp $$(HANDOFF_SIGNOFF)/parasitics/$(1).spef $$(HANDOFF_DIR)/spef/fortepiano_chip_$(1).spef
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(corner))))

# Tables of doc/integration.rst, from the own checks and the sign-off of one
# run of the release: make signoff, then make handoff-notes RUN=NAME, once
# for each level (LEVEL=...); the derivative's go into doc/tables/LEVEL.
# NOTES_TABLES names some of them (bond_list board_timing laser_skew power).
HANDOFF_TABLES = $(if $(filter fortepiano,$(LEVEL)),doc/tables,doc/tables/$(LEVEL))
NOTES_TABLES ?=
.PHONY: handoff-notes
handoff-notes:
	$(if $(RUN),,$(error name the run that the figures come from, as RUN=NAME))
	@mkdir -p $(HANDOFF_TABLES)
	tclsh flow/handoff/notes_tables.tcl $(HANDOFF_OWN) $(HANDOFF_SIGNOFF) $(RUN) $(HANDOFF_TABLES) $(NOTES_TABLES)

# Bad cases of the read-back checks, each on a copy of a view of the last
# make handoff, and of the match of the GDS with the sign-off's record
HANDOFF_CASES := tests/cases/handoff
HANDOFF_CASE_CORNER = $(firstword $(HANDOFF_CORNERS))
.PHONY: handoff-fail-cases
.NOTPARALLEL: handoff-fail-cases
handoff-fail-cases:
	$(call derive_case,$(HANDOFF_CASES)/lef_pin_on_metal5.sed,$(HANDOFF_DIR)/lef/fortepiano_chip.lef,$(CASES_OUT)/lef_pin_on_metal5.lef)
	$(call expect_failure,handoff_lef_pin,^FAIL  pin/vid_de: a port lies on Metal5,\
	  $(HANDOFF_ENV) HANDOFF_LEF=$(CASES_OUT)/lef_pin_on_metal5.lef HANDOFF_DIE="$(HANDOFF_DIE)" \
	    $(HANDOFF_SESSION) flow/handoff/abstract_check.tcl)
	$(call derive_case,$(HANDOFF_CASES)/lef_obstruction_over_pads.sed,$(HANDOFF_DIR)/lef/fortepiano_chip.lef,\
	  $(CASES_OUT)/lef_obstruction_over_pads.lef)
	$(call expect_failure,handoff_lef_obstruction,^FAIL  obstruction/TopMetal2: covers a pin,\
	  $(HANDOFF_ENV) HANDOFF_LEF=$(CASES_OUT)/lef_obstruction_over_pads.lef HANDOFF_DIE="$(HANDOFF_DIE)" \
	    $(HANDOFF_SESSION) flow/handoff/abstract_check.tcl)
	$(call derive_case,$(HANDOFF_CASES)/lib_renamed_port.sed,$(call handoff_liberty,$(HANDOFF_CASE_CORNER)),\
	  $(CASES_OUT)/lib_renamed_port.lib)
	$(call expect_failure,handoff_lib_port,^FAIL  port/ring_out: is bonded but missing,\
	  $(call handoff_model_check,$(HANDOFF_CASE_CORNER),$(CASES_OUT)/lib_renamed_port.lib,\
	    $(call handoff_min_liberty,$(HANDOFF_CASE_CORNER)),$(CASES_OUT)/lib_renamed_port_arcs.txt))
	@mkdir -p $(CASES_OUT)
	$(call handoff_timing_model,$(HANDOFF_CASE_CORNER),$(CASES_OUT)/lib_without_derate.lib,\
	  $(CASES_OUT)/lib_without_derate_min.lib,$(CASES_OUT)/lib_without_derate_layout_model.lib,\
	  $(HANDOFF_CASES)/lib_without_derate.sdc,lib_without_derate)
	$(call expect_failure,handoff_lib_derate,^FAIL  max/las_data\[0\]: ,\
	  $(call handoff_model_check,$(HANDOFF_CASE_CORNER),$(CASES_OUT)/lib_without_derate.lib,\
	    $(CASES_OUT)/lib_without_derate_min.lib,$(CASES_OUT)/lib_without_derate_arcs.txt))
	$(call derive_case,$(HANDOFF_CASES)/common_without_derate.sed,constraints/common.sdc,$(CASES_OUT)/sdc_without_derate/common.sdc)
	cp $(call mode_sdc,func) $(CASES_OUT)/sdc_without_derate/
	$(call expect_failure,handoff_sdc_derate,^constraints: no set_timing_derate,\
	  $(HANDOFF_ENV) HANDOFF_CORNER=$(HANDOFF_CASE_CORNER) \
	    HANDOFF_SDC=$(CASES_OUT)/sdc_without_derate/$(notdir $(call mode_sdc,func)) \
	    HANDOFF_SDC_OUT=$(CASES_OUT)/sdc_without_derate/flat.sdc $(HANDOFF_SESSION) flow/handoff/constraints.tcl)
	$(call expect_failure,handoff_gds_record,^FAIL  gds: ,\
	  tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_CASES)/report_other_gds.json $(HANDOFF_GDS))

clean-flow:
	rm -rf $(KEYS) $(ORFS_WORK) $(FLOW_BUILD)/synth $(PLACED_DEF) $(TIMING) $(PICTURE) $(PICTURE:.png=_full.png)
	rm -rf $(FINAL_DIR) $(GDS_WORK) $(ROUTED_PICTURE) $(ROUTED_PICTURE:.png=_full.png)

FORCE:
