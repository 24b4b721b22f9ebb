# ============================================================================
# flow.mk                     Synthesis and layout targets of both levels
# ============================================================================

include tools/flow.mk

FLOW_OUT    ?= build
SLICE_OUT   := $(FLOW_OUT)/stm_slice
TOP_OUT     := $(FLOW_OUT)/frydek_stm
SLICE_VIEWS := $(SLICE_OUT)/final

# The package goes first, the rest of the RTL in any order.
RTL_PACKAGE := rtl/stm_pkg.sv
RTL_FILES   ?= $(RTL_PACKAGE) $(filter-out $(RTL_PACKAGE),$(sort $(wildcard rtl/*.sv)))
export RTL_FILES

# The slice is synthesized from the files that the slice's design file
# lists, so that a change to the top's own RTL redoes none of its stages.
SLICE_RTL_FILES := $(shell awk '/"files"/ {n++} n == 1 && /rtl\// {gsub(/[",[:space:]]/, ""); print} /\]/ && n == 1 {n++}' designs/stm_slice.json)

# Each run leaves its wall time and peak memory beside its log.
MEASURE      = /usr/bin/time -f "%e s %M kB" -o
VIEWER      ?= openroad -no_splash -exit
KLAYOUT     ?= klayout

.PHONY: slice-synth slice-floorplan slice-scan slice-grid slice-place slice-cts slice-global-route \
        slice-route slice-final slice-views slice-check slice-check-faults slice-check-route \
        slice-picture top-synth top-floorplan top-scan top-grid top-place top-cts \
        top-global-route top-route top-final top-check top-check-faults top-check-route \
        top-picture layout check-route FORCE

# ---------------------------------------------------------------- content stamps
# A stage depends on the stamps of its scripts and settings, which change
# only when a file's content does, so that a touched file redoes nothing.
STAMPS := $(FLOW_OUT)/stamps
stamp   = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $* | cmp -s - $@ 2>/dev/null || sha256sum $* > $@

FORCE:

# ---------------------------------------------------------------- synthesis
$(SLICE_OUT)/synth/stm_slice.v: $(call stamp,$(SLICE_RTL_FILES) tools/synth.tcl constraints/stm_slice.sdc)
	mkdir -p $(@D)
	RTL_FILES="$(SLICE_RTL_FILES)" $(MEASURE) $(@D)/synth.time $(SYNTH_RUN) stm_slice $(@D) > $(@D)/synth.log 2>&1

$(TOP_OUT)/synth/frydek_stm.v: $(call stamp,$(RTL_FILES) tools/synth.tcl constraints/frydek_stm.sdc)
	mkdir -p $(@D)
	$(MEASURE) $(@D)/synth.time $(SYNTH_RUN) frydek_stm $(@D) > $(@D)/synth.log 2>&1

slice-synth: $(SLICE_OUT)/synth/stm_slice.v
top-synth: $(TOP_OUT)/synth/frydek_stm.v

# ---------------------------------------------------------------- layout stages
# $(call stage,LEVEL,SCRIPT,STAGE[,ENVIRONMENT]) runs flow/SCRIPT.tcl for one
# level.
define stage
	mkdir -p $(FLOW_OUT)/$(1)/logs
	LEVEL=$(1) LEVEL_DIR=$(FLOW_OUT)/$(1) NETLIST=$(FLOW_OUT)/$(1)/synth/$(1).v \
	SLICE_DIR=$(SLICE_VIEWS) FLOW_THREADS=$(PNR_THREADS) $(4) \
	$(MEASURE) $(FLOW_OUT)/$(1)/logs/$(3).time \
	$(PNR_RUN) flow/$(2).tcl > $(FLOW_OUT)/$(1)/logs/$(3).log 2>&1
endef

# $(call report,LEVEL,STAGE[,ENVIRONMENT]) times a saved stage in one
# session for each corner and writes reports/STAGE_CORNER.*.
REPORT_CORNERS := slow fast
define report
	for corner in $(REPORT_CORNERS); do \
	  LEVEL=$(1) LEVEL_DIR=$(FLOW_OUT)/$(1) SLICE_DIR=$(SLICE_VIEWS) FLOW_THREADS=$(PNR_THREADS) $(3) \
	  FLOW_CORNER=$$corner FLOW_STAGE=$(2) \
	  $(PNR_RUN) flow/report.tcl > $(FLOW_OUT)/$(1)/logs/$(2)_$$corner.log 2>&1 || exit 1; \
	done
endef

# From the clock tree on, the stages time the slow and the fast corner.
FLOW_CORNERS := FLOW_CORNERS="slow fast"

COMMON         := $(call stamp,flow/load.tcl flow/explicit_vias.py flow/floorplan_common.tcl flow/netlist_common.tcl \
                    flow/grid_common.tcl flow/report.tcl)
SETTINGS_SLICE := $(COMMON) $(call stamp,flow/stm_slice.tcl constraints/stm_slice.sdc)
SETTINGS_TOP   := $(COMMON) $(call stamp,flow/frydek_stm.tcl constraints/frydek_stm.sdc)

# ---------------------------------------------------------------- slice
# The slice's width is the one at which the block comes out 2:1, so it
# needs the top's cell area too.
$(SLICE_OUT)/1_floorplan.odb: $(SLICE_OUT)/synth/stm_slice.v $(TOP_OUT)/synth/frydek_stm.v \
                              $(SETTINGS_SLICE) $(call stamp,flow/slice_floorplan.tcl flow/frydek_stm.tcl)
	$(call stage,stm_slice,slice_floorplan,1_floorplan,TOP_NETLIST=$(TOP_OUT)/synth/frydek_stm.v)

$(SLICE_OUT)/2_scan.odb: $(SLICE_OUT)/1_floorplan.odb $(SETTINGS_SLICE) $(call stamp,flow/scan_swap.tcl)
	$(call stage,stm_slice,scan_swap,2_scan)

$(SLICE_OUT)/3_grid.odb: $(SLICE_OUT)/2_scan.odb $(SETTINGS_SLICE) $(call stamp,flow/slice_grid.tcl)
	$(call stage,stm_slice,slice_grid,3_grid)

$(SLICE_OUT)/5_place.odb: $(SLICE_OUT)/3_grid.odb $(SETTINGS_SLICE) \
                          $(call stamp,flow/place.tcl flow/scan_stitch.tcl)
	$(call stage,stm_slice,place,5_place)

$(SLICE_OUT)/6_cts.odb: $(SLICE_OUT)/5_place.odb $(SETTINGS_SLICE) $(call stamp,flow/cts.tcl tools/flow.mk)
	$(call stage,stm_slice,cts,6_cts,$(FLOW_CORNERS))
	$(call report,stm_slice,6_cts)

$(SLICE_OUT)/7_global_route.odb: $(SLICE_OUT)/6_cts.odb $(SETTINGS_SLICE) $(call stamp,flow/global_route.tcl)
	$(call stage,stm_slice,global_route,7_global_route,$(FLOW_CORNERS))
	$(call report,stm_slice,7_global_route)

$(SLICE_OUT)/8_route.odb: $(SLICE_OUT)/7_global_route.odb $(SETTINGS_SLICE) $(call stamp,flow/detail_route.tcl flow/route_common.tcl)
	$(call stage,stm_slice,detail_route,8_route,$(FLOW_CORNERS))
	$(call report,stm_slice,8_route)

$(SLICE_OUT)/9_eco.odb: $(SLICE_OUT)/8_route.odb $(SETTINGS_SLICE) $(call stamp,flow/eco.tcl flow/route_common.tcl)
	$(call stage,stm_slice,eco,9_eco,$(FLOW_CORNERS))
	$(call report,stm_slice,9_eco)

# The final files and each corner's view come from sessions of their own.
$(SLICE_VIEWS)/stm_slice.def: $(SLICE_OUT)/9_eco.odb $(SETTINGS_SLICE) $(call stamp,flow/final.tcl flow/explicit_vias.py)
	$(call stage,stm_slice,final,10_final)

$(SLICE_VIEWS)/stm_slice_%.lib: $(SLICE_VIEWS)/stm_slice.def $(call stamp,flow/slice_abstract.tcl)
	$(call stage,stm_slice,slice_abstract,10_view_$*,FLOW_CORNER=$*)

$(SLICE_VIEWS)/stm_slice.lef $(SLICE_VIEWS)/stm_slice_clock.tcl: $(SLICE_VIEWS)/stm_slice_slow.lib

$(SLICE_VIEWS)/stm_slice.gds: $(SLICE_VIEWS)/stm_slice.def $(call stamp,flow/merge_gds.py)
	$(call merge,stm_slice)

slice-floorplan: $(SLICE_OUT)/1_floorplan.odb
slice-scan: $(SLICE_OUT)/2_scan.odb
slice-grid: $(SLICE_OUT)/3_grid.odb
slice-place: $(SLICE_OUT)/5_place.odb
slice-cts: $(SLICE_OUT)/6_cts.odb
slice-global-route: $(SLICE_OUT)/7_global_route.odb
slice-route: $(SLICE_OUT)/8_route.odb
slice-views: $(SLICE_VIEWS)/stm_slice.lef $(SLICE_VIEWS)/stm_slice_slow.lib \
             $(SLICE_VIEWS)/stm_slice_typ.lib $(SLICE_VIEWS)/stm_slice_fast.lib
slice-final: slice-views $(SLICE_VIEWS)/stm_slice.gds

# ---------------------------------------------------------------- top
# Every stage of the top works on the slice's final views.
TOP_VIEWS := $(SLICE_VIEWS)/stm_slice.lef $(SLICE_VIEWS)/stm_slice_slow.lib \
             $(SLICE_VIEWS)/stm_slice_typ.lib $(SLICE_VIEWS)/stm_slice_fast.lib \
             $(SLICE_VIEWS)/stm_slice_clock.tcl

$(TOP_OUT)/1_floorplan.odb: $(TOP_OUT)/synth/frydek_stm.v $(TOP_VIEWS) $(SETTINGS_TOP) \
                            $(call stamp,flow/top_floorplan.tcl)
	$(call stage,frydek_stm,top_floorplan,1_floorplan)

$(TOP_OUT)/2_scan.odb: $(TOP_OUT)/1_floorplan.odb $(SETTINGS_TOP) $(call stamp,flow/scan_swap.tcl)
	$(call stage,frydek_stm,scan_swap,2_scan)

$(TOP_OUT)/3_grid.odb: $(TOP_OUT)/2_scan.odb $(SETTINGS_TOP) $(call stamp,flow/top_grid.tcl)
	$(call stage,frydek_stm,top_grid,3_grid)

$(TOP_OUT)/5_place.odb: $(TOP_OUT)/3_grid.odb $(SETTINGS_TOP) $(call stamp,flow/place.tcl flow/scan_stitch.tcl)
	$(call stage,frydek_stm,place,5_place)

$(TOP_OUT)/6_cts.odb: $(TOP_OUT)/5_place.odb $(SETTINGS_TOP) $(call stamp,flow/cts.tcl tools/flow.mk)
	$(call stage,frydek_stm,cts,6_cts,$(FLOW_CORNERS))
	$(call report,frydek_stm,6_cts)

$(TOP_OUT)/7_global_route.odb: $(TOP_OUT)/6_cts.odb $(SETTINGS_TOP) $(call stamp,flow/global_route.tcl)
	$(call stage,frydek_stm,global_route,7_global_route,$(FLOW_CORNERS))
	$(call report,frydek_stm,7_global_route)

$(TOP_OUT)/8_route.odb: $(TOP_OUT)/7_global_route.odb $(SETTINGS_TOP) $(call stamp,flow/detail_route.tcl flow/route_common.tcl)
	$(call stage,frydek_stm,detail_route,8_route,$(FLOW_CORNERS))
	$(call report,frydek_stm,8_route)

$(TOP_OUT)/9_eco.odb: $(TOP_OUT)/8_route.odb $(SETTINGS_TOP) $(call stamp,flow/eco.tcl flow/route_common.tcl)
	$(call stage,frydek_stm,eco,9_eco,$(FLOW_CORNERS))
	$(call report,frydek_stm,9_eco)

$(TOP_OUT)/final/frydek_stm.def: $(TOP_OUT)/9_eco.odb $(SETTINGS_TOP) $(call stamp,flow/final.tcl flow/explicit_vias.py)
	$(call stage,frydek_stm,final,10_final)

$(TOP_OUT)/final/frydek_stm.gds: $(TOP_OUT)/final/frydek_stm.def $(SLICE_VIEWS)/stm_slice.gds \
                                 $(call stamp,flow/merge_gds.py)
	$(call merge,frydek_stm)

# The block's hand-off views, each corner in a session of its own
$(TOP_OUT)/final/frydek_stm_%.lib: $(TOP_OUT)/final/frydek_stm.def $(call stamp,flow/top_views.tcl)
	$(call stage,frydek_stm,top_views,10_view_$*,FLOW_CORNER=$*)

$(TOP_OUT)/final/frydek_stm.lef: $(TOP_OUT)/final/frydek_stm_slow.lib

top-views: $(TOP_OUT)/final/frydek_stm.lef $(TOP_OUT)/final/frydek_stm_slow.lib \
           $(TOP_OUT)/final/frydek_stm_typ.lib $(TOP_OUT)/final/frydek_stm_fast.lib

top-floorplan: $(TOP_OUT)/1_floorplan.odb
top-scan: $(TOP_OUT)/2_scan.odb
top-grid: $(TOP_OUT)/3_grid.odb
top-place: $(TOP_OUT)/5_place.odb
top-cts: $(TOP_OUT)/6_cts.odb
top-global-route: $(TOP_OUT)/7_global_route.odb
top-route: $(TOP_OUT)/8_route.odb
top-final: $(TOP_OUT)/final/frydek_stm.gds

layout: slice-final top-final top-views

# ---------------------------------------------------------------- GDS
# $(call merge,LEVEL) streams the final DEF with the cells' and macros'
# own layouts, and the slice's at the top.
define merge
	LEVEL=$(1) LEVEL_DIR=$(FLOW_OUT)/$(1) SLICE_DIR=$(SLICE_VIEWS) \
	$(MEASURE) $(FLOW_OUT)/$(1)/logs/11_gds.time \
	$(KLAYOUT) -zz -r flow/merge_gds.py > $(FLOW_OUT)/$(1)/logs/11_gds.log 2>&1
endef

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

# The floorplan check must reject each faulty copy of the placed DEF.
slice-check-faults: $(SLICE_OUT)/5_place.odb
	LEVEL=stm_slice LEVEL_DIR=$(SLICE_OUT) SLICE_DIR=$(SLICE_VIEWS) \
	python3 scripts/floorplan_faults.py stm_slice $(SLICE_OUT)/5_place.def $(SLICE_OUT)/faults

top-check-faults: $(TOP_OUT)/5_place.odb
	LEVEL=frydek_stm LEVEL_DIR=$(TOP_OUT) SLICE_DIR=$(SLICE_VIEWS) \
	python3 scripts/floorplan_faults.py frydek_stm $(TOP_OUT)/5_place.def $(TOP_OUT)/faults

# $(call check_route,LEVEL) fails on a router violation, an open or
# unrouted net, or negative slack at either corner of the final layout.
define check_route
	LEVEL=$(1) LEVEL_DIR=$(FLOW_OUT)/$(1) SLICE_DIR=$(SLICE_VIEWS) FLOW_THREADS=$(PNR_THREADS) \
	CHECK_DEF=$(FLOW_OUT)/$(1)/final/$(1).def \
	$(PNR_RUN) flow/check_route.tcl
endef

slice-check-route: $(SLICE_VIEWS)/stm_slice.def
	$(call check_route,stm_slice)

top-check-route: $(TOP_OUT)/final/frydek_stm.def
	$(call check_route,frydek_stm)

check-route: slice-check-route top-check-route

# ---------------------------------------------------------------- pictures
slice-picture: $(SLICE_OUT)/5_place.odb
	LEVEL=stm_slice PICTURE_DEF=$(SLICE_OUT)/5_place.def PICTURE=$(SLICE_OUT)/stm_slice.png \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl > $(SLICE_OUT)/logs/picture.log 2>&1

top-picture: $(TOP_OUT)/5_place.odb
	LEVEL=frydek_stm SLICE_DIR=$(SLICE_VIEWS) PICTURE_DEF=$(TOP_OUT)/5_place.def \
	PICTURE=$(TOP_OUT)/frydek_stm.png \
	QT_QPA_PLATFORM=offscreen $(VIEWER) flow/picture.tcl > $(TOP_OUT)/logs/picture.log 2>&1
