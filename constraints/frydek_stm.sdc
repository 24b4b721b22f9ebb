# ============================================================================
# frydek_stm.sdc              Block clocks, modes, ports and crossings
# ============================================================================

set block_mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set block_mode $::env(SIGNOFF_MODE)
}

# ---------------------------------------------------------------- clocks
# In shift the tester drives one 25 MHz clock into all three clock ports,
# so the three clocks are then synchronous and in phase.
if {$block_mode eq "shift"} {
  set clk_period     40.0
  set reg_clk_period 40.0
  set tck_period     40.0
} else {
  set clk_period     7.8125
  set reg_clk_period 20.0
  set tck_period     50.0
}
create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
create_clock -name tck     -period $tck_period     [get_ports tck]
foreach {clock_name period} [list clk $clk_period reg_clk $reg_clk_period tck $tck_period] {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock_name]
  set_clock_uncertainty -hold  0.05 [get_clocks $clock_name]
}

# ---------------------------------------------------------------- variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ---------------------------------------------------------------- mode
# Scan controls are static in both modes: 0 in func, and 1 in shift, where
# every clock gate is open, the reset synchronizers are bypassed and every
# flop takes its scan input.
if {$block_mode eq "shift"} {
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
if {$block_mode eq "func"} {
  set_load 0.010 [get_ports {m_axis_*}]
}

# Transitions are held to 1 ns, well inside the cells' own limits, because
# a weak cell on a long wire moves by far more than the wire between the
# nominal and the maximum extraction.
set_max_transition 1.0 [current_design]

source /opt/signoff/sdc.tcl
set clk_reference     [at_mean_arrival clk]
set reg_clk_reference [at_mean_arrival reg_clk]
set tck_reference     [at_mean_arrival tck]

# ---------------------------------------------------------------- port groups
set stream_inputs  [get_ports {s_axis_*_tdata* s_axis_*_tvalid s_axis_*_tlast s_axis_*_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_*_tready m_axis_tdata* m_axis_tvalid m_axis_tdest* m_axis_tlast m_axis_tuser}]
set port_inputs    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set port_outputs   [get_ports {reg_ack reg_rdata*}]
set tap_inputs     [get_ports {trst_n tms tdi}]

# ---------------------------------------------------------------- shift ports
if {$block_mode eq "shift"} {
  set core_inputs [get_ports {rst_n test_mode scan_en scan_in*}]
  set_input_delay  {*}$clk_reference -max 16.0 $stream_inputs
  set_input_delay  {*}$clk_reference -min 0.0  $stream_inputs
  set_input_delay  {*}$clk_reference -max 16.0 $core_inputs
  set_input_delay  {*}$clk_reference -min 0.0  $core_inputs
  set_output_delay {*}$clk_reference -max 16.0 $stream_outputs
  set_output_delay {*}$clk_reference -min 0.0  $stream_outputs
  set_output_delay {*}$clk_reference -max 16.0 [get_ports scan_out*]
  set_output_delay {*}$clk_reference -min 0.0  [get_ports scan_out*]

  set_input_delay  {*}$reg_clk_reference -max 16.0 $port_inputs
  set_input_delay  {*}$reg_clk_reference -min 0.0  $port_inputs
  set_input_delay  {*}$reg_clk_reference -max 16.0 [get_ports reg_rst_n]
  set_input_delay  {*}$reg_clk_reference -min 0.0  [get_ports reg_rst_n]
  set_output_delay {*}$reg_clk_reference -max 16.0 $port_outputs
  set_output_delay {*}$reg_clk_reference -min 0.0  $port_outputs

  set_input_delay  {*}$tck_reference -max 16.0 $tap_inputs
  set_input_delay  {*}$tck_reference -min 0.0  $tap_inputs
  set_output_delay {*}$tck_reference -max 16.0 [get_ports tdo]
  set_output_delay {*}$tck_reference -min 0.0  [get_ports tdo]
}

if {$block_mode eq "func"} {

  # -------------------------------------------------------------- streams
  set_input_delay  {*}$clk_reference -max 3.5 $stream_inputs
  set_input_delay  {*}$clk_reference -min 0.0 $stream_inputs
  set_output_delay {*}$clk_reference -max 3.5 $stream_outputs
  set_output_delay {*}$clk_reference -min 0.0 $stream_outputs

  # -------------------------------------------------------------- scan ports
  # The chains carry test data only in shift, where they have 16 ns. In
  # func the chip's wiring to its own pins takes 0.5 ns, which leaves the
  # chains of the eastern slices most of the cycle to cross the die to the
  # west edge.
  set_input_delay  {*}$clk_reference -max 0.5 [get_ports scan_in*]
  set_input_delay  {*}$clk_reference -min 0.0 [get_ports scan_in*]
  set_output_delay {*}$clk_reference -max 0.5 [get_ports scan_out*]
  set_output_delay {*}$clk_reference -min 0.0 [get_ports scan_out*]

  # -------------------------------------------------------------- register port
  set_input_delay  {*}$reg_clk_reference -max 8.0 $port_inputs
  set_input_delay  {*}$reg_clk_reference -min 0.0 $port_inputs
  set_output_delay {*}$reg_clk_reference -max 8.0 $port_outputs
  set_output_delay {*}$reg_clk_reference -min 0.0 $port_outputs

  # -------------------------------------------------------------- TAP
  # trst_n releases the TAP controller without a synchronizer, so it is
  # timed against tck as recovery and removal like any other TAP input.
  set_input_delay  {*}$tck_reference -max 20.0 $tap_inputs
  set_input_delay  {*}$tck_reference -min 0.0  $tap_inputs
  set_output_delay {*}$tck_reference -max 20.0 [get_ports tdo]
  set_output_delay {*}$tck_reference -min 0.0  [get_ports tdo]

  # -------------------------------------------------------------- asynchronous resets
  # rst_n and reg_rst_n assert at any time and are released through their
  # domains' synchronizers. The input delays only name each reset's domain,
  # and the bound of one core period replaces them on every path.
  set reset_ports [get_ports {rst_n reg_rst_n}]
  set_input_delay {*}$clk_reference     0.0 [get_ports rst_n]
  set_input_delay {*}$reg_clk_reference 0.0 [get_ports reg_rst_n]
  set_max_delay 7.8125 -ignore_clock_latency -from $reset_ports
  # Asynchronous reset inputs have no clock to hold against. The layout
  # keeps their removal checks, which shift times with one clock.
  if {!$layout_reading} {
    set_false_path -hold -from $reset_ports
  }

  # -------------------------------------------------------------- crossings
  # The register bridge and the BIST start and status cross between clk and
  # the two slow clocks through two-stage synchronizers, with data held
  # stable by handshake. Each crossing is bounded to one core period so
  # that the data settles before the synchronized strobe can read it.
  foreach {launch capture} {clk reg_clk reg_clk clk clk tck tck clk} {
    # Crossing data settles within one core period
    set_max_delay 7.8125 -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
    # Hold between unrelated clocks has no meaning across a synchronizer.
    # The layout keeps these hold checks, because in shift one clock drives
    # all three ports and the same paths are timed for hold.
    if {!$layout_reading} {
      set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
