# ============================================================================
# Makefile                    frydek-stm build, checks and sign-off
# ============================================================================
SHELL := /bin/bash

include flow/flow.mk
-include tools/equiv.mk
-include tools/netsim.mk
-include tools/sta.mk
include flow/release.mk

LEVELS     := stm_slice frydek_stm

# The register port addresses 32-bit words, so the byte address bits are
# never read and have no path for flat timing to constrain.
FLAT_UNREAD_INPUTS := reg_addr[0] reg_addr[1]
SIGNOFF    ?= signoff
SIGNOFF_J  ?= 4
CI_LOGS    := build/ci

.PHONY: all ci signoff-lock signoff-bench-slice signoff-bench-top signoff-mutants-slice \
        signoff-mutants-top signoff-power-slice signoff-power-top ci-combined-ir ci-combined-ir-fault \
        early-slice early-top sim clean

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
	$(SIGNOFF) run signoff/stm_slice.toml --only coverage,mutants -j $(SIGNOFF_J) \
	  --out build/signoff/stm_slice.mutants

signoff-mutants-top:
	$(SIGNOFF) run signoff/frydek_stm.toml --only coverage,mutants -j $(SIGNOFF_J) \
	  --out build/signoff/frydek_stm.mutants

# The power check alone, whose reports give the combined IR solve the
# powers of CI's own layouts. The slice's goes where the top's
# configuration looks for the slice's report, which the top's power check
# reads. The top's power check opens both levels' GDS, which the route
# check steps do not build.
signoff-power-slice:
	$(SIGNOFF) run signoff/stm_slice.toml --only power -j $(SIGNOFF_J) \
	  --out build/signoff/stm_slice

signoff-power-top: $(TOP_OUT)/final/frydek_stm.gds
	$(SIGNOFF) run signoff/frydek_stm.toml --only power -j $(SIGNOFF_J) \
	  --out build/signoff/frydek_stm.power

CI_POWER := IR_TOP_REPORT=build/signoff/frydek_stm.power/report.json

ci-combined-ir ci-combined-ir-fault: ci-%:
	$(MAKE) --no-print-directory $* $(CI_POWER)

# Constraints and taps of each placed level
early-slice: $(SLICE_OUT)/5_place.odb
	$(SIGNOFF) run signoff/stm_slice.toml --early $(SLICE_OUT)/5_place.def -j $(SIGNOFF_J)

early-top: $(TOP_OUT)/5_place.odb
	$(SIGNOFF) run signoff/frydek_stm.toml --early $(TOP_OUT)/5_place.def -j $(SIGNOFF_J)

# ---------------------------------------------------------------- continuous integration
CI_STEPS := signoff-lock signoff-bench-top signoff-bench-slice signoff-mutants-top \
            signoff-mutants-slice xprop crossings crossings-fault slice-synth top-synth \
            slice-check slice-check-faults early-slice top-check top-check-faults early-top slice-check-route top-check-route \
            equiv-slice equiv-top netsim netsim-faults signoff-power-slice signoff-power-top \
            ci-combined-ir ci-combined-ir-fault

ci:
	scripts/run_steps.sh $(CI_LOGS) $(CI_STEPS)

clean:
	rm -rf build/stm_slice build/frydek_stm build/signoff build/ci

# ---------------------------------------------------------------- combined IR drop
# One resistive solve of both levels' supply wiring, the slices' Metal5
# included, with the chip's ten via arrays as the only sources. Each level
# draws the virus power of its own sign-off power check, read from the
# report of the run that judged these layouts. The solve scales it by 1.25,
# holds each rail to 24 mV and writes a map of each rail and the tables of
# drops into IR_OUT.
IR_OUT          ?= $(FLOW_OUT)/ir
# A trial layout without a sign-off run of its own sets IR_ESTIMATE=1 and
# names the reports of the run whose power it borrows.
IR_ESTIMATE     ?= 0
IR_TOP_REPORT   ?= $(FLOW_OUT)/signoff/frydek_stm/report.json
IR_SLICE_REPORT ?= $(FLOW_OUT)/signoff/stm_slice/report.json
IR_KIT          := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IR_INPUTS        = IR_TECH_LEF=$(IR_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef \
                   IR_CELL_LEFS="$(IR_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                     $(IR_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
                     $(IR_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef" \
                   IR_SLICE_LEF=$(SLICE_OUT)/final/stm_slice.lef \
                   IR_SLICE_DEF=$(SLICE_OUT)/final/stm_slice.def \
                   IR_SLICE_REPORT=$(IR_SLICE_REPORT) IR_ESTIMATE=$(IR_ESTIMATE)
IR_RUN           = openroad -python -no_splash scripts/combined_ir.py

.PHONY: combined-ir combined-ir-fault

combined-ir:
	mkdir -p $(IR_OUT)
	$(IR_INPUTS) IR_TOP_DEF=$(TOP_OUT)/final/frydek_stm.def IR_TOP_REPORT=$(IR_TOP_REPORT) \
	  IR_OUT=$(IR_OUT) $(IR_RUN) > $(IR_OUT)/combined_ir.log 2>&1; status=$$?; \
	  grep -A40 '^combined IR drop' $(IR_OUT)/combined_ir.log; grep 'combined_ir: FAIL' $(IR_OUT)/combined_ir.log; \
	  exit $$status

# The solve must refuse a top whose VDD landing plates are missing, which
# leaves the VDD arrays over straps of VSS, a top report whose power check
# has lost its total, and a report whose instances are not the DEF's.
combined-ir-fault:
	mkdir -p $(IR_OUT)/fault $(IR_OUT)/fault_power $(IR_OUT)/fault_layout/power
	python3 tests/cases/remove_plates.py $(TOP_OUT)/final/frydek_stm.def $(IR_OUT)/fault/frydek_stm.def
	! $(IR_INPUTS) IR_TOP_DEF=$(IR_OUT)/fault/frydek_stm.def IR_TOP_REPORT=$(IR_TOP_REPORT) \
	  IR_OUT=$(IR_OUT)/fault $(IR_RUN) > $(IR_OUT)/fault/combined_ir.log 2>&1
	grep 'combined_ir: FAIL tap' $(IR_OUT)/fault/combined_ir.log
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  del report["checks"]["power"]["figures"]["power_mw"]; json.dump(report, open(sys.argv[2], "w"))' \
	  $(IR_TOP_REPORT) $(IR_OUT)/fault_power/report.json
	! $(IR_INPUTS) IR_TOP_DEF=$(TOP_OUT)/final/frydek_stm.def IR_TOP_REPORT=$(IR_OUT)/fault_power/report.json \
	  IR_OUT=$(IR_OUT)/fault_power $(IR_RUN) > $(IR_OUT)/fault_power/combined_ir.log 2>&1
	grep 'combined_ir: FAIL .*power_mw' $(IR_OUT)/fault_power/combined_ir.log
	cp $(IR_TOP_REPORT) $(IR_OUT)/fault_layout/report.json
	sed 2d $(dir $(IR_TOP_REPORT))power/instances.tsv > $(IR_OUT)/fault_layout/power/instances.tsv
	! $(IR_INPUTS) IR_ESTIMATE=0 IR_TOP_DEF=$(TOP_OUT)/final/frydek_stm.def \
	  IR_TOP_REPORT=$(IR_OUT)/fault_layout/report.json IR_OUT=$(IR_OUT)/fault_layout \
	  $(IR_RUN) > $(IR_OUT)/fault_layout/combined_ir.log 2>&1
	grep 'combined_ir: FAIL .*instances.tsv lists' $(IR_OUT)/fault_layout/combined_ir.log

# ---------------------------------------------------------------- layout maps
# Pictures of each level's global-route congestion report and of the clk
# tree's arrivals from the flat clock check's list of sinks. The maps stop
# on any line of their inputs that they do not understand.
MAPS_OUT  ?= $(FLOW_OUT)/maps
MAP_LEFS   = $(IR_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
             $(IR_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
             $(SLICE_OUT)/final/stm_slice.lef

.PHONY: maps maps-fault

maps:
	mkdir -p $(MAPS_OUT)
	for level in stm_slice frydek_stm; do \
	  python3 scripts/layout_maps.py congestion $$level $(FLOW_OUT)/$$level/7_global_route.def \
	    $(FLOW_OUT)/$$level/reports/congestion.rpt $(MAPS_OUT)/$${level}_congestion.png $(MAP_LEFS) || exit 1; \
	done
	python3 scripts/layout_maps.py clock $(TOP_OUT)/final/frydek_stm.def $(SLICE_OUT)/final/stm_slice.def \
	  $(FLAT_OUT)/clock_sinks.tsv $(MAPS_OUT)/clock_tree.png $(MAP_LEFS)

maps-fault:
	mkdir -p $(MAPS_OUT)/fault
	sed '3s/.*/capacity unknown/' $(SLICE_OUT)/reports/congestion.rpt > $(MAPS_OUT)/fault/congestion.rpt
	! python3 scripts/layout_maps.py congestion stm_slice $(SLICE_OUT)/7_global_route.def \
	  $(MAPS_OUT)/fault/congestion.rpt $(MAPS_OUT)/fault/congestion.png $(MAP_LEFS) 2> $(MAPS_OUT)/fault/congestion.log
	grep 'line not understood: capacity unknown' $(MAPS_OUT)/fault/congestion.log
	cp $(FLAT_OUT)/clock_sinks.tsv $(MAPS_OUT)/fault/clock_sinks.tsv
	echo 'u_slice7/nowhere/CLK	4.0' >> $(MAPS_OUT)/fault/clock_sinks.tsv
	! python3 scripts/layout_maps.py clock $(TOP_OUT)/final/frydek_stm.def $(SLICE_OUT)/final/stm_slice.def \
	  $(MAPS_OUT)/fault/clock_sinks.tsv $(MAPS_OUT)/fault/clock.png $(MAP_LEFS) 2> $(MAPS_OUT)/fault/clock.log
	grep 'no place for u_slice7/nowhere/CLK' $(MAPS_OUT)/fault/clock.log
