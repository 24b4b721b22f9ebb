# ============================================================================
# netsim.mk                   Gate-level BIST, scan shift and reset runs
# ============================================================================

# Included behind flow/flow.mk, whose folders, MEASURE and SIM_RUN it uses.

.PHONY: netsim netsim-faults netsim-mbist netsim-mbist-fault netsim-scan netsim-scan-slice \
        netsim-scan-fault netsim-xprop netsim-xprop-fault

# The fault targets call make again with the same top makefile
NETSIM_MAKE := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ---------------------------------------------------------------- netlists
NETSIM_SLICE_NETLIST ?= $(SLICE_OUT)/final/stm_slice.v
NETSIM_TOP_NETLIST   ?= $(TOP_OUT)/final/frydek_stm.v

# The stitch's log, which reports every chain's length. An empty report
# leaves the measured lengths unchecked.
NETSIM_SLICE_CHAINS  ?= $(SLICE_OUT)/logs/5_place.log
NETSIM_TOP_CHAINS    ?= $(TOP_OUT)/logs/5_place.log

NETSIM_OUT           ?= $(FLOW_OUT)/netsim
NETSIM_TIMEOUT       ?= 1800
NETSIM_SEED          ?= 1

# ---------------------------------------------------------------- models
NETSIM_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
# The cell models are a run-time copy of the kit's with each flip-flop's
# output 50 ps after its clock edge, so that flops behind more clock buffers
# than their neighbours do not sample new data in the same time step.
NETSIM_CELLS  := $(NETSIM_OUT)/models/sg13g2_stdcell_flop_delay.v
NETSIM_MODELS := $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(NETSIM_CELLS) \
                 $(addprefix $(NETSIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
                   core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 256x32_c2_bm_bist.v)

$(NETSIM_CELLS): tests/netlist/flop_delay.py $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	python3 tests/netlist/flop_delay.py $(NETSIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $@

# Zero delay but the flops' outputs, from an all-X start, with the macros' FUNCTIONAL model as in the
# RTL run
NETSIM_RUN = timeout $(NETSIM_TIMEOUT) $(SIM_RUN) --seed $(NETSIM_SEED) --timescale 1ns/1ps \
             -nospecify -DFUNCTIONAL

# ---------------------------------------------------------------- run and verdict
# $(call netsim_run,NAME,TOP,FILES[,OPTIONS]) leaves NAME.log, NAME.time and
# the exit status in NAME.status.
define netsim_run
	mkdir -p $(NETSIM_OUT)
	$(MEASURE) $(NETSIM_OUT)/$(1).time $(NETSIM_RUN) --top $(2) $(4) $(NETSIM_MODELS) $(3) \
	  > $(NETSIM_OUT)/$(1).log 2>&1; echo $$? > $(NETSIM_OUT)/$(1).status
endef

# $(call netsim_pass,NAME,PREFIX) passes exit 0 with no error or fatal line
# and the bench's closing line without a failure.
define netsim_pass
	tail -n 1 $(NETSIM_OUT)/$(1).log; cat $(NETSIM_OUT)/$(1).time
	[ "$$(cat $(NETSIM_OUT)/$(1).status)" = 0 ] && \
	  ! grep -Eq '^(ERROR|FATAL)' $(NETSIM_OUT)/$(1).log && \
	  grep -Eq '^$(2): [1-9][0-9]* passed, 0 failed$$' $(NETSIM_OUT)/$(1).log
endef

# ---------------------------------------------------------------- memory BIST
# NETSIM_STUCK_ENGINE=E adds a stuck cell to a macro of BIST engine E.
NETSIM_MBIST_BENCH  := tests/netlist/frydek_stm_mbist_tb.sv
NETSIM_STUCK_ENGINE ?=
NETSIM_MBIST_NAME   := mbist$(if $(NETSIM_STUCK_ENGINE),_stuck$(NETSIM_STUCK_ENGINE))
NETSIM_MBIST_FAULT  := $(if $(NETSIM_STUCK_ENGINE),tests/cases/mbist_stuck_cell.sv)
NETSIM_MBIST_DEFINE := $(if $(NETSIM_STUCK_ENGINE),-DNETSIM_STUCK_ENGINE=$(NETSIM_STUCK_ENGINE))

netsim-mbist: $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(NETSIM_MBIST_BENCH) | $(NETSIM_CELLS)
	$(call netsim_run,$(NETSIM_MBIST_NAME),frydek_stm_mbist_tb,$^ $(NETSIM_MBIST_FAULT),$(NETSIM_MBIST_DEFINE))
	$(call netsim_pass,$(NETSIM_MBIST_NAME),mbist)

# Each engine's stuck cell must fail the run and set that engine's FAIL bit
# alone.
NETSIM_STUCK_ENGINES ?= 0 1 2 3 4 5 6

netsim-mbist-fault: $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(NETSIM_MBIST_BENCH)
	missed=; \
	for engine in $(NETSIM_STUCK_ENGINES); do \
	  log=$(NETSIM_OUT)/mbist_stuck$$engine.log; bit=$$((4 + engine)); \
	  if $(NETSIM_MAKE) netsim-mbist NETSIM_STUCK_ENGINE=$$engine > /dev/null 2>&1; then \
	    echo "engine $$engine: stuck cell passed the run"; missed="$$missed $$engine"; \
	  elif grep -q "^mbist: FAIL bit $$bit (.*) is 1$$" $$log && \
	       ! grep '^mbist: FAIL bit' $$log | grep -vq "FAIL bit $$bit "; then \
	    echo "engine $$engine: rejected, $$(grep -m1 "^mbist: FAIL bit" $$log)"; \
	  else \
	    echo "engine $$engine: run failed without FAIL bit $$bit alone"; missed="$$missed $$engine"; \
	  fi; \
	done; \
	[ -z "$$missed" ]

# ---------------------------------------------------------------- scan shift
NETSIM_SCAN_BENCH := tests/netlist/scan_shift_tb.sv
NETSIM_SCAN_NAME  ?= scan

netsim-scan: $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(NETSIM_SCAN_BENCH) | $(NETSIM_CELLS)
	mkdir -p $(NETSIM_OUT)
	args=$$(python3 tests/netlist/scan_plusargs.py --slice-netlist $(NETSIM_SLICE_NETLIST) \
	  --top-netlist $(NETSIM_TOP_NETLIST) --slice-report "$(NETSIM_SLICE_CHAINS)" \
	  --top-report "$(NETSIM_TOP_CHAINS)") && echo "$$args" > $(NETSIM_OUT)/$(NETSIM_SCAN_NAME).args
	$(call netsim_run,$(NETSIM_SCAN_NAME),scan_shift_tb,$^ $$(cat $(NETSIM_OUT)/$(NETSIM_SCAN_NAME).args))
	grep '^scan: chain' $(NETSIM_OUT)/$(NETSIM_SCAN_NAME).log
	$(call netsim_pass,$(NETSIM_SCAN_NAME),scan)
	[ "$$(grep -c 'every pattern intact' $(NETSIM_OUT)/$(NETSIM_SCAN_NAME).log)" = 20 ]

netsim-scan-slice: $(NETSIM_SLICE_NETLIST) $(NETSIM_SCAN_BENCH) | $(NETSIM_CELLS)
	mkdir -p $(NETSIM_OUT)
	args=$$(python3 tests/netlist/scan_plusargs.py --slice-netlist $(NETSIM_SLICE_NETLIST) \
	  --slice-report "$(NETSIM_SLICE_CHAINS)") && echo "$$args" > $(NETSIM_OUT)/$(NETSIM_SCAN_NAME)_slice.args
	$(call netsim_run,$(NETSIM_SCAN_NAME)_slice,scan_shift_tb,$^ $$(cat $(NETSIM_OUT)/$(NETSIM_SCAN_NAME)_slice.args),-DNETSIM_SCAN_SLICE)
	grep '^scan: chain' $(NETSIM_OUT)/$(NETSIM_SCAN_NAME)_slice.log
	$(call netsim_pass,$(NETSIM_SCAN_NAME)_slice,scan)
	[ "$$(grep -c 'every pattern intact' $(NETSIM_OUT)/$(NETSIM_SCAN_NAME)_slice.log)" = 4 ]

# One scan flop of the slice with its scan input left open must break the
# chain that holds it, in the slice alone and in all four slices of the top.
NETSIM_SCAN_FAULT_NETLIST := $(NETSIM_OUT)/faults/stm_slice_scan_open.v

netsim-scan-fault: $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST)
	mkdir -p $(NETSIM_OUT)/faults
	python3 tests/cases/break_netlist.py scan $(NETSIM_SLICE_NETLIST) $(NETSIM_SCAN_FAULT_NETLIST)
	missed=; \
	for target in netsim-scan-slice netsim-scan; do \
	  log=$(NETSIM_OUT)/scan_fault.log; \
	  [ $$target = netsim-scan-slice ] && log=$(NETSIM_OUT)/scan_fault_slice.log; \
	  if $(NETSIM_MAKE) $$target NETSIM_SLICE_NETLIST=$(NETSIM_SCAN_FAULT_NETLIST) \
	       NETSIM_SCAN_NAME=scan_fault > /dev/null 2>&1; then \
	    echo "$$target: open scan input passed the run"; missed="$$missed $$target"; \
	  elif grep -Eq '^ERROR: .*chain [0-9]+: (no 1 came out|cycle [0-9]+ of the stream)' $$log; then \
	    echo "$$target: rejected, $$(grep -m1 -Eo 'chain [0-9]+: .*' $$log)"; \
	  else \
	    echo "$$target: run failed without a broken chain"; missed="$$missed $$target"; \
	  fi; \
	done; \
	[ -z "$$missed" ]

# ---------------------------------------------------------------- reset
# The four-state reset bench of the RTL, run on the netlists
NETSIM_XPROP_BENCH := tests/xprop/frydek_stm_xprop_tb.sv
NETSIM_XPROP_NAME  ?= xprop

netsim-xprop: $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST) $(NETSIM_XPROP_BENCH) | $(NETSIM_CELLS)
	$(call netsim_run,$(NETSIM_XPROP_NAME),frydek_stm_xprop_tb,$^)
	$(call netsim_pass,$(NETSIM_XPROP_NAME),xprop)

# The output flop of m_axis_tvalid without its reset must be reported
NETSIM_XPROP_FAULT_NETLIST := $(NETSIM_OUT)/faults/frydek_stm_tvalid_no_reset.v

netsim-xprop-fault: $(NETSIM_TOP_NETLIST) $(NETSIM_SLICE_NETLIST)
	mkdir -p $(NETSIM_OUT)/faults
	python3 tests/cases/break_netlist.py reset --port m_axis_tvalid $(NETSIM_TOP_NETLIST) \
	  $(NETSIM_XPROP_FAULT_NETLIST)
	if $(NETSIM_MAKE) netsim-xprop NETSIM_TOP_NETLIST=$(NETSIM_XPROP_FAULT_NETLIST) \
	     NETSIM_XPROP_NAME=xprop_fault > /dev/null 2>&1; then \
	  echo "netsim-xprop: missing reset passed the run"; exit 1; \
	fi
	grep -m1 'm_axis_tvalid is unknown' $(NETSIM_OUT)/xprop_fault.log

# ---------------------------------------------------------------- groups
netsim: netsim-mbist netsim-scan netsim-xprop

netsim-faults: netsim-mbist-fault netsim-scan-fault netsim-xprop-fault
