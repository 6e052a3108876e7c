# Release 1.5, faster speed grade: a full layout of release 1.4's function at clk_core 8.138 ns,
# with pipeline stages in the arithmetic units, in release 1.2's outline. The patches of
# releases 1.1, 1.3 and 1.4 and then this release's are applied to a copy under $(FAST_SRC).

FAST_BUILD ?= build/clpc_fast
FAST_CHECK_OUT ?= build/checks/fast
FAST_SIGNOFF_OUT ?= build/signoff/fast
FAST_DESIGN := designs/clpc_fast.json
FAST_SDCS := fast/constraints/func.sdc fast/constraints/shift.sdc fast/constraints/capture.sdc
# Synthesis keeps this share of the period free for the scan flops' setup and the repair of
# placement, which its estimate leaves out (run record "Faster speed grade").
FAST_SYNTH_MARGIN ?= 0.12
FAST_MAKE = $(MAKE) LEVEL=clpc_fast BUILD=$(FAST_BUILD) DESIGN_JSON=$(FAST_DESIGN) SYNTH_PERIOD_MARGIN=$(FAST_SYNTH_MARGIN) \
    FUNC_SDC=fast/constraints/func.sdc MODE_SDCS="$(FAST_SDCS)" VIEW_SDC_SOURCES=fast/constraints \
    CHECK_OUT=$(FAST_CHECK_OUT) VIEW_CHECK=$(FAST_CHECK_OUT)/views WORST_SOURCE="the layout of release 1.5"

# Only the top make has these rules: the level's own make would otherwise call itself.
ifneq ($(abspath $(BUILD)),$(abspath $(FAST_BUILD)))
FAST_SRC := build/fast/src
FAST_PATCHES := $(wildcard eco/rf_hold/*.patch) $(wildcard eco/new_result/*.patch) low_power/rtl.patch \
    $(wildcard fast/rtl.patch fast/model.patch fast/bench.patch)

# Patched sources
$(FAST_SRC)/applied: $(FAST_PATCHES) $(shell git ls-files rtl model tb tests/cases 2>/dev/null)
	rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)/tests
	cp -r rtl model tb $(FAST_SRC)/
	cp -r tests/cases $(FAST_SRC)/tests/
	for patch in $(FAST_PATCHES); do patch -s -p1 -d $(FAST_SRC) < $$patch || exit 1; done
	touch $@

fast-src: $(FAST_SRC)/applied

fast-model: $(FAST_SRC)/applied
	python3 -m pytest -q -p no:cacheprovider $(FAST_SRC)/model
.PHONY: fast-src fast-model

# Any stage of the level, e.g. make fast-place or fast-gds
fast-%: $(FAST_SRC)/applied
	$(FAST_MAKE) $*

fast-layout: $(FAST_SRC)/applied
	$(FAST_MAKE) report gds views image

fast-clean:
	rm -rf $(FAST_BUILD) build/fast
clean: fast-clean

.PHONY: fast-layout fast-clean

endif
