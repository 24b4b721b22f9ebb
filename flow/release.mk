# ============================================================================
# release.mk                  Sign-off run, own checks and hand-off views
# ============================================================================

# Included from the Makefile behind flow/flow.mk and tools/*.mk, whose
# folders, checks and runners it uses.

.PHONY: signoff signoff-slice signoff-top handoff integration-pins

# ---------------------------------------------------------------- folders
# The whole runs write to $(FLOW_OUT)/signoff/LEVEL, where the top's
# configuration looks for the slice's report. CI's partial runs keep
# build/signoff/LEVEL.bench and .mutants, and its logs build/ci.
RELEASE_SIGNOFF  := $(FLOW_OUT)/signoff
RELEASE_LOGS     ?= $(FLOW_OUT)/release
HANDOFF_OUT      ?= $(FLOW_OUT)/handoff

# ---------------------------------------------------------------- threads
# Every step has a fixed count: 4 for synthesis, layout, simulation and
# sign-off (tools/flow.mk, SIGNOFF_J), 3 for flat timing (tools/sta.mk).
# The IR solve's array library is held to the same 4.
RELEASE_THREADS  := 4
RELEASE_ENV       = OMP_NUM_THREADS=$(RELEASE_THREADS) OPENBLAS_NUM_THREADS=$(RELEASE_THREADS)

# ---------------------------------------------------------------- release run
# The slice's layout stops the run when it fails. Every later step runs,
# each verdict is printed and kept in $(RELEASE_LOGS)/verdicts.txt, and the
# run fails if any step did. The slice's sign-off runs beside the top's
# layout, which needs only the slice's views. The combined IR solve reads
# the powers of both levels from the reports under $(RELEASE_SIGNOFF).
RELEASE_CHECKS := slice-check-route top-check-route flat-timing clock-check combined-ir \
                  netsim-mbist netsim-scan

signoff:
	$(RELEASE_ENV) scripts/release_steps.sh $(RELEASE_LOGS) slice-final -- \
	  top-layout-slice-signoff signoff-top $(RELEASE_CHECKS) handoff

.PHONY: top-layout-slice-signoff
top-layout-slice-signoff:
	$(MAKE) --no-print-directory -k -j 2 top-final top-views signoff-slice

# ---------------------------------------------------------------- sign-off of both levels
# The top's configuration finds the slice's views and report through its
# build variable, so both runs take FLOW_OUT as build. --record renews
# runs/signoff.csv.
SIGNOFF_RECORD ?= --record

# A run passes only with SIGNOFF PASS: an open item fails the release.
# Sign-off ties the slice's GDS to the slice's run through the checksums of
# the inputs under the project's root, so the build folder must lie there.
signoff-slice signoff-top: signoff-%:
	@case "$(FLOW_OUT)" in /*|../*) echo "FLOW_OUT must lie under the project root"; exit 1;; esac
	mkdir -p $(RELEASE_LOGS)
	$(SIGNOFF) run signoff/$(if $(filter slice,$*),stm_slice,frydek_stm).toml -D build=$(FLOW_OUT) \
	  -j $(SIGNOFF_J) $(SIGNOFF_RECORD) --out $(RELEASE_SIGNOFF)/$(if $(filter slice,$*),stm_slice,frydek_stm) \
	  | tee $(RELEASE_LOGS)/signoff_$*.txt
	grep -q '^SIGNOFF PASS' $(RELEASE_LOGS)/signoff_$*.txt

# ---------------------------------------------------------------- hand-off views
# Only collects: the layout's views, sign-off's netlists and parasitics of
# both levels and the IR maps are copied, and each mode's constraints and
# the pin list are written from the copies. Sign-off's netlists leave out
# the fillers.
HANDOFF_MODES := func shift

handoff:
	mkdir -p $(RELEASE_LOGS)
	python3 scripts/handoff.py collect --out $(HANDOFF_OUT) --flow $(FLOW_OUT) \
	  --signoff $(RELEASE_SIGNOFF) --ir $(IR_OUT)
	for mode in $(HANDOFF_MODES); do \
	  SDC_MODE=$$mode SDC_NETLIST=$(HANDOFF_OUT)/frydek_stm.v SDC_SPEF=$(HANDOFF_OUT)/frydek_stm_slow.spef \
	  SDC_SLICE_LEF=$(SLICE_VIEWS)/stm_slice.lef SDC_SLICE_LIB=$(SLICE_VIEWS)/stm_slice_slow.lib \
	  SDC_OUT=$(HANDOFF_OUT)/frydek_stm_$$mode.sdc \
	  $(PNR_RUN) scripts/mode_sdc.tcl > $(RELEASE_LOGS)/handoff_sdc_$$mode.log 2>&1 || \
	    { tail -n 20 $(RELEASE_LOGS)/handoff_sdc_$$mode.log; exit 1; }; \
	  tail -n 1 $(RELEASE_LOGS)/handoff_sdc_$$mode.log; \
	done
	python3 scripts/pin_map.py $(TOP_OUT)/final/frydek_stm.def --csv $(HANDOFF_OUT)/frydek_stm_pins.csv
	python3 scripts/handoff.py manifest --out $(HANDOFF_OUT) --signoff $(RELEASE_SIGNOFF) \
	  $${RELEASE_VERDICTS:+--steps $$RELEASE_VERDICTS}

# ---------------------------------------------------------------- integration notes
# Renews the pin table of the integration notes from the final DEF.
# PIN_MAP_RUN names the run in the table's note (make integration-pins
# PIN_MAP_RUN=full-3d).
PIN_MAP_RUN ?= $(error name the run of the layout: PIN_MAP_RUN=...)

integration-pins:
	python3 scripts/pin_map.py $(TOP_OUT)/final/frydek_stm.def --rst-into doc/integration.rst \
	  --source "the final DEF of run $(PIN_MAP_RUN)"
