# ============================================================================
# flow.mk                     Synthesis and layout targets of both levels
# ============================================================================

include tools/flow.mk

FLOW_OUT    ?= build
SLICE_OUT   := $(FLOW_OUT)/stm_slice
TOP_OUT     := $(FLOW_OUT)/frydek_stm
SLICE_VIEWS := $(SLICE_OUT)/views

# The package goes first, the rest of the RTL in any order.
RTL_PACKAGE := rtl/stm_pkg.sv
RTL_FILES   ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# Each run leaves its wall time and peak memory beside its log.
MEASURE      = /usr/bin/time -f "%e s %M kB" -o
VIEWER      ?= openroad -no_splash -exit

.PHONY: slice-synth slice-floorplan slice-scan slice-grid slice-place slice-views \
        slice-check slice-picture top-synth top-floorplan top-scan top-grid top-place \
        top-check top-picture layout

# ---------------------------------------------------------------- synthesis
$(SLICE_OUT)/synth/stm_slice.v: $(RTL_FILES) tools/synth.tcl constraints/stm_slice.sdc
	mkdir -p $(@D)
	$(MEASURE) $(@D)/synth.time $(SYNTH_RUN) stm_slice $(@D) > $(@D)/synth.log 2>&1

$(TOP_OUT)/synth/frydek_stm.v: $(RTL_FILES) tools/synth.tcl constraints/frydek_stm.sdc
	mkdir -p $(@D)
	$(MEASURE) $(@D)/synth.time $(SYNTH_RUN) frydek_stm $(@D) > $(@D)/synth.log 2>&1

slice-synth: $(SLICE_OUT)/synth/stm_slice.v
top-synth: $(TOP_OUT)/synth/frydek_stm.v

# ---------------------------------------------------------------- layout stages
# $(call stage,LEVEL,SCRIPT,STAGE[,ENVIRONMENT]) runs flow/SCRIPT.tcl for one
# level.
define stage
	mkdir -p $(FLOW_OUT)/$(1)/logs
	$(4) LEVEL=$(1) LEVEL_DIR=$(FLOW_OUT)/$(1) NETLIST=$(FLOW_OUT)/$(1)/synth/$(1).v \
	SLICE_DIR=$(SLICE_VIEWS) FLOW_THREADS=$(PNR_THREADS) \
	$(MEASURE) $(FLOW_OUT)/$(1)/logs/$(3).time \
	$(PNR_RUN) flow/$(2).tcl > $(FLOW_OUT)/$(1)/logs/$(3).log 2>&1
endef

SETTINGS_SLICE := flow/load.tcl flow/stm_slice.tcl constraints/stm_slice.sdc
SETTINGS_TOP   := flow/load.tcl flow/frydek_stm.tcl constraints/frydek_stm.sdc

$(SLICE_OUT)/1_floorplan.odb: $(SLICE_OUT)/synth/stm_slice.v flow/slice_floorplan.tcl \
                              flow/floorplan_common.tcl $(SETTINGS_SLICE)
	$(call stage,stm_slice,slice_floorplan,1_floorplan)

$(SLICE_OUT)/2_scan.odb: $(SLICE_OUT)/1_floorplan.odb flow/scan_swap.tcl
	$(call stage,stm_slice,scan_swap,2_scan)

$(SLICE_OUT)/3_grid.odb: $(SLICE_OUT)/2_scan.odb flow/slice_grid.tcl flow/grid_common.tcl
	$(call stage,stm_slice,slice_grid,3_grid)

$(SLICE_OUT)/5_place.odb: $(SLICE_OUT)/3_grid.odb flow/place.tcl
	$(call stage,stm_slice,place,5_place)

# Each corner's view comes from a session of its own.
$(SLICE_VIEWS)/stm_slice_%.lib: $(SLICE_OUT)/5_place.odb flow/slice_abstract.tcl
	$(call stage,stm_slice,slice_abstract,6_views_$*,FLOW_CORNER=$*)

$(SLICE_VIEWS)/stm_slice.lef: $(SLICE_VIEWS)/stm_slice_slow.lib

slice-floorplan: $(SLICE_OUT)/1_floorplan.odb
slice-scan: $(SLICE_OUT)/2_scan.odb
slice-grid: $(SLICE_OUT)/3_grid.odb
slice-place: $(SLICE_OUT)/5_place.odb
slice-views: $(SLICE_VIEWS)/stm_slice.lef $(SLICE_VIEWS)/stm_slice_slow.lib \
             $(SLICE_VIEWS)/stm_slice_fast.lib $(SLICE_VIEWS)/stm_slice_typ.lib

TOP_VIEWS := $(SLICE_VIEWS)/stm_slice.lef $(SLICE_VIEWS)/stm_slice_slow.lib

$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/synth/frydek_stm.v $(TOP_VIEWS) flow/top_floorplan.tcl \
                            flow/floorplan_common.tcl $(SETTINGS_TOP)
	$(call stage,frydek_stm,top_floorplan,1_floorplan)

$(TOP_OUT)/2_scan.odb: $(TOP_OUT)/1_floorplan.odb flow/scan_swap.tcl
	$(call stage,frydek_stm,scan_swap,2_scan)

$(TOP_OUT)/3_grid.odb: $(TOP_OUT)/2_scan.odb flow/top_grid.tcl flow/grid_common.tcl
	$(call stage,frydek_stm,top_grid,3_grid)

$(TOP_OUT)/5_place.odb: $(TOP_OUT)/3_grid.odb flow/place.tcl
	$(call stage,frydek_stm,place,5_place)

top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-scan: $(TOP_OUT)/2_scan.odb
top-grid: $(TOP_OUT)/3_grid.odb
top-place: $(TOP_OUT)/5_place.odb

layout: slice-views top-place

# ---------------------------------------------------------------- checks
# $(call check,LEVEL) runs the floorplan check and the slice's utilization
# on the placed DEF.
define check
	LEVEL=$(1) LEVEL_DIR=$(FLOW_OUT)/$(1) SLICE_DIR=$(SLICE_VIEWS) \
	CHECK_DEF=$(FLOW_OUT)/$(1)/5_place.def \
	$(VIEWER) scripts/check_floorplan.tcl
endef

slice-check: $(SLICE_OUT)/5_place.odb
	$(call check,stm_slice)
	LEVEL=stm_slice LEVEL_DIR=$(SLICE_OUT) CHECK_DEF=$(SLICE_OUT)/3_grid.def \
	$(VIEWER) scripts/utilization.tcl

top-check: $(TOP_OUT)/5_place.odb
	$(call check,frydek_stm)

# ---------------------------------------------------------------- pictures
slice-picture: $(SLICE_OUT)/5_place.odb
	LEVEL=stm_slice PICTURE_DEF=$(SLICE_OUT)/5_place.def PICTURE=$(SLICE_OUT)/stm_slice.png \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl > $(SLICE_OUT)/logs/picture.log 2>&1

top-picture: $(TOP_OUT)/5_place.odb
	LEVEL=frydek_stm SLICE_DIR=$(SLICE_VIEWS) PICTURE_DEF=$(TOP_OUT)/5_place.def \
	PICTURE=$(TOP_OUT)/frydek_stm.png \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl > $(TOP_OUT)/logs/picture.log 2>&1
