# Host reset inside a register write (tests/host_reset_tb.sv), on the sources of releases 1.4 to
# 1.6, and on release 1.0's RTL, which keeps the fault and must fail

# Only the top make has these rules, since it alone defines the levels' sources.
ifneq ($(and $(LOW_POWER_SRC),$(FAST_SRC),$(SRAM1K_SRC)),)
HOST_RESET_OUT := build/host_reset
HOST_RESET_BENCH := tests/host_reset_tb.sv
# Release 1.6 builds each memory from the 1 KB macro
HOST_RESET_SRAM1K_MODELS := $(subst $(SRAM_NAME).v,$(SRAM1K_MACRO).v,$(CELL_MODELS))

# $(call host_reset_run,run name,models and RTL,clk_core period in ns)
# Each run has a folder of its own, so that it keeps its own build cache. The kit's SRAM model
# prints every access, and those lines are dropped.
host_reset_run = mkdir -p $(HOST_RESET_OUT)/$(1); start=$$(date +%s); \
    $(call bench_sim,host_reset_tb,$(HOST_RESET_OUT)/$(1)/host_reset.log,$(2) $(HOST_RESET_BENCH),+core_period_ns=$(3)); \
    status=$$?; seconds=$$(( $$(date +%s) - start )); log=$(HOST_RESET_OUT)/$(1)/host_reset.log; \
    sed -i '/ Writing \| Reading /d' $$log; \
    verdict=$$(grep '^BENCH ' $$log | tail -n 1); \
    echo "$(1): $$(grep ' trials: ' $$log | tail -n 1), $$seconds s, exit $$status"; \
    echo "$(1): $${verdict:-no BENCH line}"

host-reset-bench: $(LOW_POWER_SRC)/applied $(FAST_SRC)/applied $(SRAM1K_SRC)/applied $(HOST_RESET_BENCH)
	@failed=; \
	$(call host_reset_run,release_1.4,$(CELL_MODELS) $(LOW_POWER_RTL),12.207); \
	    [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed="$$failed release_1.4"; \
	$(call host_reset_run,release_1.5,$(CELL_MODELS) $(FAST_RTL),8.138); \
	    [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed="$$failed release_1.5"; \
	$(call host_reset_run,release_1.6,$(HOST_RESET_SRAM1K_MODELS) $(SRAM1K_RTL),12.207); \
	    [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] || failed="$$failed release_1.6"; \
	[ -z "$$failed" ] || { echo "host-reset-bench: FAIL in:$$failed"; exit 1; }

# The sweep itself must catch the fault, so the last line has to name a failed trial
host-reset-fault: $(HOST_RESET_BENCH)
	@$(call host_reset_run,release_1.0,$(CELL_MODELS) $(RTL),12.207); \
	    case "$$verdict" in "BENCH FAIL phase "*) echo "host-reset-fault: the bench sees the fault";; \
	    *) echo "host-reset-fault: FAIL, the bench does not see the fault of release 1.0"; exit 1;; esac

.PHONY: host-reset-bench host-reset-fault
endif
