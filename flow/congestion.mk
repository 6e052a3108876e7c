# Signal wire usage per gcell and routing layer, drawn from a routed DEF
# The rule reads the DEF as it is and never rebuilds it, so a copy of any run can be drawn
# (make congestion BUILD=build/clpc_compact, or CONGESTION_DEF=...).

CONGESTION_DEF ?= $(BUILD)/6_final.def
CONGESTION_LEF ?= $(SRAM_LEF)
CONGESTION_IMAGE ?= $(BUILD)/congestion.png
CONGESTION_SUMMARY ?= $(BUILD)/reports/congestion.txt

congestion:
	@mkdir -p $(dir $(CONGESTION_IMAGE)) $(dir $(CONGESTION_SUMMARY))
	timeout 120 $(PYTHON_EXE) scripts/congestion_map.py --def $(CONGESTION_DEF) --lef $(CONGESTION_LEF) \
	    --image $(CONGESTION_IMAGE) --summary $(CONGESTION_SUMMARY)

# The map must give known figures on a small DEF and fail on each broken copy of it
test-congestion:
	$(PYTHON_EXE) tests/congestion_map_test.py $(BUILD)/tests/congestion

.PHONY: congestion test-congestion

# Standard-cell density per bin of the placed and the final DEF
DENSITY_DEFS ?= $(BUILD)/3_place.def $(BUILD)/6_final.def
DENSITY_IMAGE ?= $(BUILD)/density.png
DENSITY_SUMMARY ?= $(BUILD)/reports/density.txt

density:
	@mkdir -p $(dir $(DENSITY_IMAGE)) $(dir $(DENSITY_SUMMARY))
	timeout 300 $(PYTHON_EXE) scripts/density_map.py --def $(DENSITY_DEFS) --title placed final --bin 25 --scale 4 \
	    --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) --image $(DENSITY_IMAGE) --summary $(DENSITY_SUMMARY)

# The map must give known figures on a small DEF and fail on each broken copy of it
test-density:
	$(PYTHON_EXE) tests/density_map_test.py $(BUILD)/tests/density

.PHONY: density test-density
