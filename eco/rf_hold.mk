# Release 1.1: the RF step dwell, as a functional ECO on the routed database of release 1.0.
# The frozen sources stay as they are; the patches are applied to a copy under $(ECO_BUILD).

ECO_BUILD ?= build/rf_hold
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(wildcard eco/rf_hold/*.patch)
ECO_DESIGN := designs/clpc_rf_hold.json

# Patched sources
# The model's tests read the case files beside it, so those are copied too.
$(ECO_SRC)/applied: $(ECO_PATCHES) $(shell git ls-files rtl model tb tests/cases 2>/dev/null)
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

eco-src: $(ECO_SRC)/applied

eco-model: $(ECO_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model
.PHONY: eco-src eco-model

ECO_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) 2>/dev/null)
ECO_LOGS := $(ECO_BUILD)/logs

# Synthesis of the patched RTL with release 1.0's script: the ECO level's netlist
$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/applied $(ECO_DESIGN) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIB)
	@mkdir -p $(ECO_LOGS)
	rm -rf $(ECO_BUILD)/stages
	$(call synthesize,$@,$(ECO_BUILD)/stages,$(FUNC_SDC),$(SRAM_LIB),$(ECO_RTL),$(ECO_LOGS)/1_synth.log)

eco-synth: $(ECO_BUILD)/1_synth.v
.PHONY: eco-synth
