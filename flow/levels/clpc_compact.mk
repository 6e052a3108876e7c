# Release 1.2, the compact outline: a full layout of release 1.1's patched sources in its own build

COMPACT_BUILD ?= build/clpc_compact
COMPACT_MAKE = $(MAKE) LEVEL=clpc_compact BUILD=$(COMPACT_BUILD) DESIGN_JSON=designs/clpc_rf_hold.json

ifneq ($(abspath $(BUILD)),$(abspath $(COMPACT_BUILD)))

# Any stage of the derivative, e.g. make compact-place or compact-gds
compact-%: eco-src
	$(COMPACT_MAKE) $*

# Spare table in build/clpc_compact/reports/spares.rst
compact-spares: eco-src
	$(COMPACT_MAKE) spares SPARE_TARGET="make compact-spares"

compact-layout: eco-src
	$(COMPACT_MAKE) report gds views image

compact-clean:
	rm -rf $(COMPACT_BUILD)
clean: compact-clean

.PHONY: compact-spares compact-layout compact-clean

endif
