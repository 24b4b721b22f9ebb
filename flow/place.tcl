# ============================================================================
# place.tcl                   Global and detailed placement with repair
# ============================================================================

source flow/load.tcl
source flow/floorplan_common.tcl
load_design 3_grid
set reports $level_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- global placement
set_routing_layers -signal [join $signal_layers -]
global_placement -timing_driven -routability_driven -density $place_density

# ---------------------------------------------------------------- scan chains
source flow/grid_common.tcl
source flow/netlist_common.tcl
source flow/scan_stitch.tcl
if {![info exists scan_end_exclude]} {
  set scan_end_exclude {*.stage1* *.stage2*}
}
set chain_lengths [stitch_scan_chains $scan_ports $scan_edge $scan_row clk $scan_end_exclude]
set shortest [tcl::mathfunc::min {*}$chain_lengths]
set longest  [tcl::mathfunc::max {*}$chain_lengths]
if {$longest > 1.1 * $shortest} {
  error "scan chains of $shortest to $longest flops differ by over 10%"
}
connect_supplies

place_level_pins
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design
save_stage 4_global_place

# ---------------------------------------------------------------- detailed placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 5_place

# ---------------------------------------------------------------- reports
# The clocks are still ideal here, with the SDC's uncertainty and derates.
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_checks -path_delay max -fields {fanout cap slew} -digits 3 > $reports/place_worst.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} \
  -digits 3 > $reports/place_paths.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 3 > $reports/place_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $reports/place_electrical.rpt
report_design_area > $reports/place_area.rpt
