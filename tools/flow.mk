# ============================================================================
# flow.mk                     How each step's tool is run
# ============================================================================

# ---------------------------------------------------------------- threads
SYNTH_THREADS := 4
PNR_THREADS   := 4
SIM_THREADS   := 4
EQUIV_THREADS := 4

# ---------------------------------------------------------------- synthesis
# $(SYNTH_RUN) TOP OUTPUT_DIR, with RTL_FILES in the environment. Lanes
# kept as modules placed 0.05 ns worse than the flat slice, so no module is
# kept by default.
SYNTH         := gatesyn
SYNTH_RUN      = $(SYNTH) tools/synth.tcl
SYNTH_KEEP_MODULES ?=
export SYNTH_THREADS SYNTH_KEEP_MODULES

# ---------------------------------------------------------------- layout
# $(PNR_RUN) SCRIPT, a plain OpenROAD script
PNR           := laypnr
PNR_RUN        = $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# The tree builder spends skew on timing unless -max_skew bounds it, and
# its leaves aim at the slew that the sign-off limit allows.
CTS_ARGS      := -max_skew 0.15 -max_slew 0.15
export CTS_ARGS

# ---------------------------------------------------------------- simulation
SIM           := poppy
SIM_RUN        = $(SIM) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# ---------------------------------------------------------------- equivalence
EQUIV         := eqcheck
# A job file gives its own threads: $(EQUIV_THREADS)
EQUIV_RUN      = $(EQUIV) --config
