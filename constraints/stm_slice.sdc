# ============================================================================
# stm_slice.sdc               Slice clock, modes and port budgets
# ============================================================================

set slice_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set slice_mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------- clock
if {$slice_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 7.8125
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup [expr {0.03 * $clk_period}] [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode
# Scan controls are static in both modes: 0 in func, and 1 in shift, where
# every clock gate is open and every flop takes its scan input.
if {$slice_mode eq "shift"} {
  set scan_level 1
} else {
  set scan_level 0
}
# The layout leaves test_mode and scan_en free, so that its repairs buffer
# both and hold the shift paths between flops.
set layout_reading [expr {[info exists ::env(SDC_SCAN_FREE)] && $::env(SDC_SCAN_FREE)}]
if {!$layout_reading} {
  set_case_analysis $scan_level [get_ports test_mode]
  set_case_analysis $scan_level [get_ports scan_en]
}

# ---------------------------------------------------------------- drivers and loads
# A timing view is written without port drivers, which the top's own
# cells replace.
if {![info exists ::env(SDC_NO_DRIVERS)] || !$::env(SDC_NO_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# Transitions are held to 1 ns, well inside the cells' own limits, because
# a weak cell on a long wire moves by far more than the wire between the
# nominal and the maximum extraction.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]

# ---------------------------------------------------------------- shift ports
if {$slice_mode eq "shift"} {
  set shift_inputs [all_inputs -no_clocks]
  set_input_delay  {*}$clk_reference -max 16.0 $shift_inputs
  set_input_delay  {*}$clk_reference -min 0.0  $shift_inputs
  set_output_delay {*}$clk_reference -max 16.0 [all_outputs]
  set_output_delay {*}$clk_reference -min 0.0  [all_outputs]
}

# ---------------------------------------------------------------- boundary ports
# Every data port has a register on each side of the boundary. The top
# takes 5.0 ns of the cycle for its clock-to-output, wire and setup, and
# the slice keeps the rest. The synchronized reset leaves the top 3.0 ns
# into the cycle, so that the slice's own reset tree gets the larger share.
if {$slice_mode eq "func"} {
  set boundary_inputs  [get_ports {cfg_index* row_start fill_* cm_resp_* res_ready bist_start scan_in*}]
  set boundary_outputs [get_ports {row_done row_busy row_stall cm_req_* res_valid res_data* bist_done bist_fail scan_out*}]
  set_input_delay  {*}$clk_reference -max 5.0 $boundary_inputs
  set_input_delay  {*}$clk_reference -min 0.0 $boundary_inputs
  set_output_delay {*}$clk_reference -max 5.0 $boundary_outputs
  set_output_delay {*}$clk_reference -min 0.0 $boundary_outputs
  set_input_delay  {*}$clk_reference -max 3.0 [get_ports rst_n]
  set_input_delay  {*}$clk_reference -min 0.0 [get_ports rst_n]
}
