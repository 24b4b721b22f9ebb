# ============================================================================
# top_views.tcl               Block LEF and one corner's timing view
# ============================================================================

# The hand-off views of the block for the chip: the abstract with the
# supply sites, and a timing model for each corner, each corner in a
# session of its own so that no view takes another corner's delays. The
# model counts no port driver (set_drive 0), because the chip's own cells
# drive the ports.
set ::clock_tree_built 1
source flow/load.tcl
load_design 9_eco
set_propagated_clock [all_clocks]
set_drive 0 [all_inputs]
extract_for_timing $level_dir/reports/10_view_$corner.spef

set views $level_dir/final
file mkdir $views
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
