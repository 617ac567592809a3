# Release 1.1 (ECO 1): the patched sources, built beside the frozen ones

ECO_BUILD   ?= build/eco1
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# A fresh copy of the frozen RTL, model and bench with every patch applied.
# A patch that does not apply exactly fails the target.
.PHONY: eco-sources
eco-sources:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl model tb $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).new -p1 --fuzz=0 --no-backup-if-mismatch -s < $$patch \
	    || { echo "eco: $$patch does not apply to the frozen sources"; exit 1; }; \
	done
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# The patched RTL, synthesized as 1.0's was
ECO_NETLIST := $(ECO_BUILD)/synth/fortepiano_chip.v

.PHONY: eco1-synth
eco1-synth: eco-sources
	+$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_BUILD) DESIGN_JSON=eco/design.json

# ECO 1 on 1.0's routed database (after the hold ECO), in a flow variant of
# its own. Its timing reads each corner's parasitics scaled as in 1.0's
# sign-off, so that sign-off runs first.
ECO1_RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/fortepiano/eco1
ECO1_LOGS    := $(ORFS_WORK)/logs/ihp-sg13g2/fortepiano/eco1
ECO1_SPEF    ?= $(abspath $(SIGNOFF_OUT))/parasitics/{corner}.spef
ECO_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' eco/design.json)
ECO1_COMMON  := flow/eco1_pins.tcl flow/eco1_common.tcl

# Pin moves, and the edited netlist
$(eval $(call key,eco1_edit,eco_hold,$(ECO1_COMMON) flow/eco1_edit.tcl))
$(KEYS)/eco1_edit.done: $(KEYS)/eco1_edit.key $(KEYS)/eco_hold.done
	@mkdir -p $(ECO1_RESULTS)
	+$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/eco1_edit.tcl RUN_LOG_NAME_STEM=8_1_eco1_edit \
	  ROUTED_RESULTS=$(ECO_RESULTS) ECO1_SIGNOFF_SPEF='$(ECO1_SPEF)' > /dev/null \
	  || { tail -n 20 $(ECO1_LOGS)/8_1_eco1_edit.log; exit 1; }
	@grep -E '^ECO 1' $(ECO1_LOGS)/8_1_eco1_edit.log
	@touch $@

.PHONY: eco1-edit
eco1-edit: $(KEYS)/eco1_edit.done

# The edited netlist against the patched RTL, before any routing
ECO1_EQUIV := $(ECO_BUILD)/equivalence_edit
$(eval $(call key,eco1_equiv,eco1_edit,$(ECO_RTL_FILES) tools/equivalence.tcl))
$(KEYS)/eco1_equiv.done: $(KEYS)/eco1_equiv.key $(KEYS)/eco1_edit.done
	tclsh tools/equivalence.tcl $(ECO1_RESULTS)/6_0_edit.v $(ECO1_EQUIV) $(ECO_RTL_FILES)
	@touch $@

.PHONY: eco1-equiv
eco1-equiv: $(KEYS)/eco1_equiv.done

# The moves again, routed, once the proof has passed. The routed netlist
# must be the one proved.
$(eval $(call key,eco1_route,eco1_equiv,flow/eco1_route.tcl))
$(KEYS)/eco1_route.done: $(KEYS)/eco1_route.key $(KEYS)/eco1_equiv.done
	rm -f $(ECO1_RESULTS)/6_final.*
	+$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/eco1_route.tcl RUN_LOG_NAME_STEM=8_2_eco1_route \
	  ROUTED_RESULTS=$(ECO_RESULTS) ECO1_SIGNOFF_SPEF='$(ECO1_SPEF)' > /dev/null \
	  || { tail -n 20 $(ECO1_LOGS)/8_2_eco1_route.log; exit 1; }
	cmp $(ECO1_RESULTS)/6_0_edit.v $(ECO1_RESULTS)/6_final.v
	@touch $@

.PHONY: eco1
eco1: $(KEYS)/eco1_route.done
	@sed -n '/^ECO 1 report: after/,/^Startpoint/p' $(ECO1_LOGS)/8_2_eco1_route.log | grep -v '^Startpoint'

# GDS of the ECO's database, finished as 1.0's (seal ring, fill)
# ECO1_FINAL_DEF, _GDS and _NETLIST are set in the Makefile, ahead of the
# sign-off and hand-off rules that read them
ECO1_PICTURE := $(FLOW_BUILD)/fortepiano_eco1_routed.png

$(eval $(call key,eco1_gds,eco1_route,flow/config.mk))
$(KEYS)/eco1_gds.done: $(KEYS)/eco1_gds.key $(KEYS)/eco1_route.done
	+$(ORFS) FLOW_VARIANT=eco1 do-gds
	@touch $@

$(eval $(call key,eco1_final_def,eco1_route,flow/def_names.py))
$(ECO1_FINAL_DEF): $(KEYS)/eco1_final_def.key | $(KEYS)/eco1_route.done
	@mkdir -p $(ECO1_FINAL_DIR) $(dir $(ECO1_FINAL_NETLIST))
	python3 flow/def_names.py $(ECO1_RESULTS)/6_final.v $(ECO1_RESULTS)/6_final.def $@
	cp $(ECO1_RESULTS)/6_final.v $(ECO1_FINAL_NETLIST)

$(eval $(call key,eco1_final_gds,eco1_gds,flow/finish_gds.py))
$(ECO1_FINAL_GDS): $(KEYS)/eco1_final_gds.key | $(KEYS)/eco1_gds.done
	$(call finish_gds,$(ECO1_RESULTS),$(FLOW_BUILD)/gds_eco1)
	@ls -l $@

$(eval $(call key,eco1_picture,eco1_route,flow/picture.tcl))
$(ECO1_PICTURE): $(KEYS)/eco1_picture.key $(ECO1_FINAL_DEF)
	$(call draw_picture,$(ECO1_FINAL_DEF),8_9_picture,900,1)

.PHONY: eco1-final
eco1-final: $(ECO1_FINAL_DEF) $(ECO1_FINAL_GDS) $(ECO1_PICTURE)

# Bad cases of the pin list, each edited in a flow variant of its own. The
# two hazards of the enable tree must fail the equivalence proof, and a
# plain move onto the pair-start net must fail the fanout check. With the
# sweep_start register moved, a difference at the outputs needs a sweep
# turnaround thousands of cycles deep, and the search has ended both with
# one and undecided. Anything but a proof fails.
ECO1_CASES := tests/cases/eco1
define eco1_case_edit
$(ORFS) FLOW_VARIANT=eco1_$(1) run RUN_SCRIPT=$(CURDIR)/flow/eco1_edit.tcl RUN_LOG_NAME_STEM=8_1_eco1_edit \
  ROUTED_RESULTS=$(ECO_RESULTS) ECO1_SIGNOFF_SPEF='$(ECO1_SPEF)' ECO1_PINS=$(CURDIR)/$(ECO1_CASES)/$(1).tcl
endef
ECO1_CASE_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/fortepiano/eco1_$(1)

.PHONY: eco1-fail-cases
.NOTPARALLEL: eco1-fail-cases
eco1-fail-cases: $(KEYS)/eco1_edit.done
	+$(call eco1_case_edit,sweep_start_moved) > /dev/null
	$(call expect_failure,eco1_sweep_start_moved,^Verdict: (NOT-EQUIVALENT|INCONCLUSIVE),\
	  tclsh tools/equivalence.tcl $(call ECO1_CASE_RESULTS,sweep_start_moved)/6_0_edit.v \
	    $(ECO_BUILD)/equivalence_sweep_start_moved $(ECO_RTL_FILES))
	+$(call eco1_case_edit,true_polarity_only) > /dev/null
	$(call expect_failure,eco1_true_polarity_only,^Verdict: (NOT-EQUIVALENT|INCONCLUSIVE),\
	  tclsh tools/equivalence.tcl $(call ECO1_CASE_RESULTS,true_polarity_only)/6_0_edit.v \
	    $(ECO_BUILD)/equivalence_true_polarity_only $(ECO_RTL_FILES))
	$(call expect_failure,eco1_plain_move,^ECO 1: _02832_ has 17 loads after the moves,\
	  $(call eco1_case_edit,plain_move))
