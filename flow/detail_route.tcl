# ============================================================================
# detail_route.tcl            Fill cells and detailed route
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
load_design 7_global_route
set_propagated_clock [all_clocks]
set reports $level_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- fill
# Fill cells alone: the kit's decap cells break Metal1 spacing (M1.b).
filler_placement $fill_cells
source flow/grid_common.tcl
connect_supplies
check_placement -verbose

# ---------------------------------------------------------------- route
set_routing_layers -signal [join $signal_layers -] -clock $clock_layers
source flow/route_common.tcl
route_until_clean $reports/route_drc.rpt
check_antennas -report_file $reports/antennas.rpt
save_stage 8_route
