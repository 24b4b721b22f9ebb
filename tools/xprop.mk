# ============================================================================
# xprop.mk                    Four-state reset simulation in poppy
# ============================================================================

# Included behind flow/flow.mk, whose RTL list it uses.

.PHONY: xprop

XPROP_OUT    ?= $(FLOW_OUT)/xprop
XPROP_BENCH  := tests/xprop/frydek_stm_xprop_tb.sv
XPROP_MODELS := tb/cells/sg13g2_slgcp_1.sv \
                $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_, \
                  core_behavioral_bm_bist.v 512x64_c2_bm_bist.v 256x32_c2_bm_bist.v)

# Every register starts at X, which is the simulator's default
XPROP_RUN = $(SIM_RUN) --top frydek_stm_xprop_tb --timescale 1ns/1ps -DFUNCTIONAL -I rtl

# Only exit 0 with the bench's closing line passes
xprop: $(XPROP_BENCH)
	mkdir -p $(XPROP_OUT)
	$(XPROP_RUN) $(RTL_FILES) $(XPROP_MODELS) $(XPROP_BENCH) > $(XPROP_OUT)/xprop.log 2>&1; \
	  status=$$?; tail -n 2 $(XPROP_OUT)/xprop.log; \
	  [ $$status -eq 0 ] && grep -q '^xprop: 1 passed, 0 failed$$' $(XPROP_OUT)/xprop.log
