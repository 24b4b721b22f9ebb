# ============================================================================
# sta.mk                      Flat timing and clock tree runs in laypnr
# ============================================================================

# Included behind flow/flow.mk, whose folders and MEASURE it uses. The
# scripts are plain OpenROAD Tcl and link both levels flat, the slice
# netlist under each copy.

.PHONY: flat-timing flat-timing-fault clock-check clock-check-fault

STA_THREADS := 3
STA_RUN      = $(PNR) -threads $(STA_THREADS) -no_splash -exit

# ---------------------------------------------------------------- inputs
# The final files of both levels. A routed stage is timed by naming its
# netlist and parasitics.
FLAT_TOP_NETLIST   ?= $(TOP_OUT)/final/frydek_stm.v
FLAT_TOP_SPEF      ?= $(TOP_OUT)/final/frydek_stm.spef
FLAT_SLICE_NETLIST ?= $(SLICE_OUT)/final/stm_slice.v
FLAT_SLICE_SPEF    ?= $(SLICE_OUT)/final/stm_slice.spef
FLAT_OUT           ?= $(FLOW_OUT)/flat
FLAT_CORNERS       ?= slow fast
FLAT_MODES         ?= func shift

# Endpoints allowed to miss, one a line: mode, check, pin pattern and the
# least slack in ns. Empty, so that every miss fails.
FLAT_KNOWN_MISSES  ?=

FLAT_INPUTS = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
              FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF)

# ---------------------------------------------------------------- flat timing
# One session for each corner, with both modes in it. Every corner runs
# even after one fails.
flat-timing:
	mkdir -p $(FLAT_OUT)
	status=0; \
	for corner in $(FLAT_CORNERS); do \
	  $(FLAT_INPUTS) FLAT_CORNER=$$corner FLAT_MODES="$(FLAT_MODES)" FLAT_OUT=$(FLAT_OUT) \
	  FLAT_KNOWN_MISSES=$(FLAT_KNOWN_MISSES) FLAT_UNREAD_INPUTS="$(FLAT_UNREAD_INPUTS)" \
	  $(MEASURE) $(FLAT_OUT)/timing_$$corner.time $(STA_RUN) scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/timing_$$corner.log 2>&1 || status=1; \
	  grep -E '^(FAIL|NOTE|flat_timing):' $(FLAT_OUT)/timing_$$corner.log; \
	  grep -q '^flat_timing: PASS' $(FLAT_OUT)/timing_$$corner.log || status=1; \
	  cat $(FLAT_OUT)/timing_$$corner.time; \
	done; \
	exit $$status

# ---------------------------------------------------------------- clock tree
clock-check:
	mkdir -p $(FLAT_OUT)
	$(FLAT_INPUTS) FLAT_CORNER=slow FLAT_MODES=func FLAT_OUT=$(FLAT_OUT) \
	  $(MEASURE) $(FLAT_OUT)/clock.time $(STA_RUN) scripts/clock_check.tcl \
	  > $(FLAT_OUT)/clock.log 2>&1; status=$$?; \
	  sed -n '/^clock tree/,$$p' $(FLAT_OUT)/clock.log; cat $(FLAT_OUT)/clock.time; \
	  [ $$status -eq 0 ] && grep -q '^clock_check: PASS' $(FLAT_OUT)/clock.log

# ---------------------------------------------------------------- faults
# Each check must fail on a damaged copy of one input, for the reason
# that the damage gives. The timing check gets 2 pF more on the net that
# leaves u_slice1 at res_valid, which must miss setup out of that copy, a
# slice file without the net of one flop's output, which must leave that
# driver without parasitics, a missing file, and an empty list of unread
# inputs, which must leave func with unconstrained endpoints. The clock
# check gets 5 pF more on the root net of the top's tree, which must break
# the limit on insertion delay.
FAULT_OUT            = $(FLAT_OUT)/faults
FAULT_BOUNDARY_PIN  ?= u_slice1:res_valid
FAULT_SLICE_DRIVER  ?= res_valid$$_DFF_PN0_:Q
FAULT_CLOCK_DRIVER  ?= clkbuf_0_clk:X
STA_MAKE             = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

flat-timing-fault: $(FLAT_TOP_SPEF) $(FLAT_SLICE_SPEF)
	mkdir -p $(FAULT_OUT)
	python3 tests/cases/damage_spef.py grow '$(FAULT_BOUNDARY_PIN)' $(FLAT_TOP_SPEF) \
	  $(FAULT_OUT)/top_grown.spef --capacitance 2.0
	python3 tests/cases/damage_spef.py drop '$(FAULT_SLICE_DRIVER)' $(FLAT_SLICE_SPEF) \
	  $(FAULT_OUT)/slice_dropped.spef
	missed=; \
	if $(STA_MAKE) flat-timing FLAT_CORNERS=slow FLAT_OUT=$(FAULT_OUT)/grown \
	     FLAT_TOP_SPEF=$(FAULT_OUT)/top_grown.spef > /dev/null 2>&1; then \
	  echo "grown boundary load passed"; missed="$$missed grown"; \
	elif awk '$$1 == "func" && $$2 == "setup" && $$3 == "u_slice1" && $$5 + 0 < 0 { found = 1 } \
	          END { exit !found }' $(FAULT_OUT)/grown/slow/summary.rpt; then \
	  echo "grown boundary load: rejected, $$(grep -E '^func +setup +u_slice1 ' $(FAULT_OUT)/grown/slow/summary.rpt)"; \
	else \
	  echo "grown boundary load: failed without a setup miss out of u_slice1"; missed="$$missed grown"; \
	fi; \
	if $(STA_MAKE) flat-timing FLAT_CORNERS=slow FLAT_OUT=$(FAULT_OUT)/dropped \
	     FLAT_SLICE_SPEF=$(FAULT_OUT)/slice_dropped.spef > /dev/null 2>&1; then \
	  echo "dropped slice net passed"; missed="$$missed dropped"; \
	elif grep -q '^FAIL: unannotated driver on a timed path: u_slice[0-3]/' $(FAULT_OUT)/dropped/timing_slow.log; then \
	  echo "dropped slice net: rejected, $$(grep -m1 '^FAIL: unannotated' $(FAULT_OUT)/dropped/timing_slow.log)"; \
	else \
	  echo "dropped slice net: failed without an unannotated driver"; missed="$$missed dropped"; \
	fi; \
	if $(STA_MAKE) flat-timing FLAT_CORNERS=slow FLAT_OUT=$(FAULT_OUT)/missing \
	     FLAT_TOP_SPEF=$(FAULT_OUT)/none.spef > /dev/null 2>&1; then \
	  echo "missing top parasitics passed"; missed="$$missed missing"; \
	elif grep -q 'FLAT_TOP_SPEF: no such file' $(FAULT_OUT)/missing/timing_slow.log; then \
	  echo "missing top parasitics: rejected"; \
	else \
	  echo "missing top parasitics: failed for another reason"; missed="$$missed missing"; \
	fi; \
	if $(STA_MAKE) flat-timing FLAT_CORNERS=slow FLAT_OUT=$(FAULT_OUT)/unread \
	     FLAT_UNREAD_INPUTS= > /dev/null 2>&1; then \
	  echo "unread inputs left off the list passed"; missed="$$missed unread"; \
	elif grep -q '^FAIL: func: There are .* unconstrained endpoints' $(FAULT_OUT)/unread/timing_slow.log; then \
	  echo "unread inputs left off the list: rejected, $$(grep -m1 'unconstrained endpoints' $(FAULT_OUT)/unread/timing_slow.log)"; \
	else \
	  echo "unread inputs left off the list: failed for another reason"; missed="$$missed unread"; \
	fi; \
	[ -z "$$missed" ]

clock-check-fault: $(FLAT_TOP_SPEF)
	mkdir -p $(FAULT_OUT)
	python3 tests/cases/damage_spef.py grow '$(FAULT_CLOCK_DRIVER)' $(FLAT_TOP_SPEF) \
	  $(FAULT_OUT)/top_clock_grown.spef --capacitance 5.0
	if $(STA_MAKE) clock-check FLAT_OUT=$(FAULT_OUT)/clock \
	     FLAT_TOP_SPEF=$(FAULT_OUT)/top_clock_grown.spef > /dev/null 2>&1; then \
	  echo "grown clock root passed"; exit 1; \
	fi
	grep -m1 '^FAIL: insertion delay' $(FAULT_OUT)/clock/clock.log
