# Release 1.2, the compact outline: a full layout of release 1.1's patched sources in its own build

COMPACT_BUILD ?= build/clpc_compact
COMPACT_CHECK_OUT ?= build/checks/compact
COMPACT_MAKE = $(MAKE) LEVEL=clpc_compact BUILD=$(COMPACT_BUILD) DESIGN_JSON=designs/clpc_rf_hold.json \
    CHECK_OUT=$(COMPACT_CHECK_OUT) VIEW_CHECK=$(COMPACT_CHECK_OUT)/views WORST_SOURCE="the compact outline's layout"

ifneq ($(abspath $(BUILD)),$(abspath $(COMPACT_BUILD)))

# Any stage of the derivative, e.g. make compact-place or compact-gds
compact-%: eco-src
	$(COMPACT_MAKE) $*

# Spare table in build/clpc_compact/reports/spares.rst
compact-spares: eco-src
	$(COMPACT_MAKE) spares SPARE_TARGET="make compact-spares"

compact-layout: eco-src
	$(COMPACT_MAKE) report gds views image

# Our own checks of the derivative: floorplan and utilization, the scan crossing list, chains,
# scan shift, four-state reset, clock trees, ADC paths, hold table in every mode, views read
# back, cells by cause, the spare table
compact-checks:
	$(COMPACT_MAKE) -k check-floorplan scan-crossings-check final-chains spares layout-checks views-check cell-causes \
	    SPARE_TARGET="make compact-spares" $(call signoff_spefs,build/signoff/compact)

# The derivative's sign-off, then our own checks, which go on after a miss
compact-signoff: compact-layout
	signoff run signoff/clpc_compact.toml -j $(THREADS) --out build/signoff/compact $(SIGNOFF_FLAGS); \
	    status=$$?; $(MAKE) -k compact-checks || status=1; exit $$status

compact-clean:
	rm -rf $(COMPACT_BUILD)
clean: compact-clean

.PHONY: compact-spares compact-layout compact-checks compact-signoff compact-clean

endif
