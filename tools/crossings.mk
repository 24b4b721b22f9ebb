# ============================================================================
# crossings.mk                Crossing tests with forced arrival order
# ============================================================================

# Included behind flow/flow.mk and tools/xprop.mk, whose RTL list and macro
# models it uses. These tests force nets inside the design, which the
# sign-off bench may not, so they run here in a build of their own.

.PHONY: crossings crossings-fault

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

# Status bits up to four TCK periods late, beyond the handshake's two to
# three, must fail crossing_status on a copy taken before the last bit came
CROSSINGS_FAULT_SKEW_NS := 200
CROSSINGS_FAULT_SEED    := 1
CROSSINGS_FAULT_LOG      = $(CROSSINGS_OUT)/crossing_status.skew$(CROSSINGS_FAULT_SKEW_NS).log
CROSSINGS_FAULT_WORD    := [0-9a-fA-F]{3}
CROSSINGS_FAULT_MESSAGE := ^BENCH FAIL at [0-9.]+ ns: status_seen loaded $(CROSSINGS_FAULT_WORD) \
                           while the core held $(CROSSINGS_FAULT_WORD), margin -[0-9]+\.[0-9]{3} ns$$

crossings-fault:
	mkdir -p $(CROSSINGS_OUT)
	$(CROSSINGS_RUN) --seed $(CROSSINGS_FAULT_SEED) $(CROSSINGS_FILES) +test=crossing_status \
	  +seed=$(CROSSINGS_FAULT_SEED) +status_skew_ns=$(CROSSINGS_FAULT_SKEW_NS) \
	  > $(CROSSINGS_FAULT_LOG) 2>&1; \
	verdict=$$(tail -n 1 $(CROSSINGS_FAULT_LOG)); \
	if [ "$$verdict" != "BENCH FAIL" ]; then \
	  echo "crossing_status, $(CROSSINGS_FAULT_SKEW_NS) ns skew: $$verdict"; exit 1; \
	fi; \
	if ! grep -m1 -E '$(CROSSINGS_FAULT_MESSAGE)' $(CROSSINGS_FAULT_LOG); then \
	  echo "crossing_status, $(CROSSINGS_FAULT_SKEW_NS) ns skew: failed without an early copy"; \
	  exit 1; \
	fi
