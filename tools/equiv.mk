# ============================================================================
# equiv.mk                    eqcheck runs of both levels against the RTL
# ============================================================================

# Included behind flow/flow.mk, whose netlists, folders and RTL list it uses.

.PHONY: equiv-slice equiv-top

# ---------------------------------------------------------------- netlists
# The routed netlist of the final layout by default. Any other netlist of the
# flow is proved by naming it (EQUIV_SLICE_NETLIST=build/stm_slice/synth/stm_slice.v).
EQUIV_SLICE_NETLIST ?= $(SLICE_OUT)/final/stm_slice.v
EQUIV_TOP_NETLIST   ?= $(TOP_OUT)/final/frydek_stm.v

# Stages of the synthesis run only guide the search. Without them the slice
# takes about three times as long.
EQUIV_SLICE_STAGES  ?= $(SLICE_OUT)/synth/stages
EQUIV_TOP_STAGES    ?= $(TOP_OUT)/synth/stages

# ---------------------------------------------------------------- libraries
EQUIV_KIT  := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(EQUIV_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
              $(EQUIV_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

equiv_comma := ,
equiv_empty :=
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIB_LIST := $(subst $(equiv_space),$(equiv_comma) ,$(patsubst %,'%',$(strip $(EQUIV_LIBS))))

# ---------------------------------------------------------------- reference
# Word-level reference of the RTL, without the scan outputs that the layout
# stitches
EQUIV_REF = $(SYNTH) ref -I rtl $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out

# ---------------------------------------------------------------- job
# $(call equiv_job,LEVEL,NETLIST,STAGES[,REFERENCE FLAGS]) proves NETLIST
# equal to the RTL of LEVEL in $(FLOW_OUT)/LEVEL/equiv. eqcheck refuses a
# path through a link and inputs in its working folder, so it runs in the
# real folder with every input in in/ below it. Only exit 0 with an
# EQUIVALENT verdict passes.
define equiv_job
	rm -rf $(FLOW_OUT)/$(1)/equiv
	mkdir -p $(FLOW_OUT)/$(1)/equiv/in
	$(EQUIV_REF) --top $(1) $(4) --findings $(FLOW_OUT)/$(1)/equiv/in/findings.txt \
	  -o $(FLOW_OUT)/$(1)/equiv/in/ref.v $(RTL_FILES) > $(FLOW_OUT)/$(1)/equiv/ref.log 2>&1
	python3 scripts/remove_ports.py $(2) $(FLOW_OUT)/$(1)/equiv/in/net.v scan_out
	if [ -d $(3) ]; then cp -r $(3) $(FLOW_OUT)/$(1)/equiv/in/stages; fi
	{ cat tools/equiv/$(1).yaml; \
	  echo "liberty_files: [$(EQUIV_LIB_LIST)]"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  if [ -d $(3) ]; then echo "hints: ['in/stages']"; fi; \
	} > $(FLOW_OUT)/$(1)/equiv/job.yaml
	cd "$$(realpath $(FLOW_OUT)/$(1)/equiv)" && \
	  { $(MEASURE) equiv.time $(EQUIV_RUN) job.yaml > equiv.out 2>&1; \
	    status=$$?; grep -h 'Verdict' equiv.out; \
	    [ $$status -eq 0 ] && grep -q 'Verdict: EQUIVALENT (exit 0)' equiv.out; }
endef

# ---------------------------------------------------------------- levels
equiv-slice: $(EQUIV_SLICE_NETLIST) tools/equiv/stm_slice.yaml
	$(call equiv_job,stm_slice,$(EQUIV_SLICE_NETLIST),$(EQUIV_SLICE_STAGES))

# The slices stay boxes, as in the top's synthesis
equiv-top: $(EQUIV_TOP_NETLIST) tools/equiv/frydek_stm.yaml
	$(call equiv_job,frydek_stm,$(EQUIV_TOP_NETLIST),$(EQUIV_TOP_STAGES),--blackbox stm_slice)

# ---------------------------------------------------------------- four-state reset run
include tools/xprop.mk

# ---------------------------------------------------------------- crossing tests
include tools/crossings.mk
