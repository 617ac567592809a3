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
