# ============================================================================
# Makefile                    frydek-stm build, checks and sign-off
# ============================================================================
SHELL := /bin/bash

include flow/flow.mk
-include tools/equiv.mk
-include tools/netsim.mk

LEVELS     := stm_slice frydek_stm
SIGNOFF    ?= signoff
SIGNOFF_J  ?= 4
CI_LOGS    := build/ci

.PHONY: all ci signoff-lock signoff-bench-slice signoff-bench-top signoff-mutants-slice \
        signoff-mutants-top early-slice early-top sim clean

all: layout

# ---------------------------------------------------------------- sign-off runs
# Each partial run gets its own output folder, because a run empties it.
signoff-lock:
	$(SIGNOFF) lock

signoff-bench-slice:
	$(SIGNOFF) run signoff/stm_slice.toml --only lock,design,bench -j $(SIGNOFF_J) \
	  --out build/signoff/stm_slice.bench

signoff-bench-top:
	$(SIGNOFF) run signoff/frydek_stm.toml --only lock,design,bench -j $(SIGNOFF_J) \
	  --out build/signoff/frydek_stm.bench

signoff-mutants-slice:
	$(SIGNOFF) run signoff/stm_slice.toml --only mutants -j $(SIGNOFF_J) \
	  --out build/signoff/stm_slice.mutants

signoff-mutants-top:
	$(SIGNOFF) run signoff/frydek_stm.toml --only mutants -j $(SIGNOFF_J) \
	  --out build/signoff/frydek_stm.mutants

# Constraints and taps of each placed level
early-slice: $(SLICE_OUT)/5_place.odb
	$(SIGNOFF) run signoff/stm_slice.toml --early $(SLICE_OUT)/5_place.def -j $(SIGNOFF_J)

early-top: $(TOP_OUT)/5_place.odb
	$(SIGNOFF) run signoff/frydek_stm.toml --early $(TOP_OUT)/5_place.def -j $(SIGNOFF_J)

# ---------------------------------------------------------------- continuous integration
CI_STEPS := signoff-bench-top signoff-bench-slice slice-synth top-synth equiv-slice equiv-top \
            slice-place slice-check early-slice top-place top-check early-top

ci:
	scripts/run_steps.sh $(CI_LOGS) $(CI_STEPS)

clean:
	rm -rf build/stm_slice build/frydek_stm build/signoff build/ci
