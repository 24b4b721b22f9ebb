# ============================================================================
# crossings.mk                Crossing tests with forced arrival order
# ============================================================================

# Included behind flow/flow.mk and tools/xprop.mk, whose RTL list and macro
# models it uses. These tests force nets inside the design, which the
# sign-off bench may not, so they run here in a build of their own.

.PHONY: crossings

CROSSINGS_OUT   ?= $(FLOW_OUT)/crossings
CROSSINGS_TESTS := crossing_port_reset crossing_core_reset crossing_status
CROSSINGS_SEEDS := 1 2 3
CROSSINGS_FILES  = $(RTL_FILES) $(XPROP_MODELS) model/stm_model_pkg.sv tb/frydek_stm_tb.sv

# The simulator exits 0 on a failed bench, so only a last line of BENCH PASS
# passes a run
CROSSINGS_RUN = $(SIM_RUN) --top frydek_stm_tb --timescale 1ns/1ps -DFUNCTIONAL -DCROSSING_FORCES -I rtl

crossings:
	mkdir -p $(CROSSINGS_OUT)
	failed=0; \
	for test in $(CROSSINGS_TESTS); do \
	  for seed in $(CROSSINGS_SEEDS); do \
	    log=$(CROSSINGS_OUT)/$$test.$$seed.log; \
	    $(CROSSINGS_RUN) --seed $$seed $(CROSSINGS_FILES) +test=$$test +seed=$$seed > $$log 2>&1; \
	    verdict=$$(tail -n 1 $$log); \
	    echo "$$test seed $$seed: $$verdict"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "crossings: $$failed failed"; \
	[ $$failed -eq 0 ]
