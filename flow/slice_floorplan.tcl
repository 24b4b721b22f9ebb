# ============================================================================
# slice_floorplan.tcl         Slice outline, buffers, blockages and pins
# ============================================================================

source flow/load.tcl
source flow/floorplan_common.tcl
load_design ""

# ---------------------------------------------------------------- outline
lassign $macro_halo halo_x halo_y
set kept_out 0.0
set macro_top 0.0
foreach {name orient x y} $macro_places {
  set master [[find_macro $name] getMaster]
  set x1 [expr {max(0.0, $x - $halo_x)}]
  set x2 [expr {min($die_width, $x + [ord::dbu_to_microns [$master getWidth]] + $halo_x)}]
  set y1 [expr {max(0.0, $y - $halo_y)}]
  set y2 [expr {$y + [ord::dbu_to_microns [$master getHeight]] + $halo_y}]
  set kept_out [expr {$kept_out + ($x2 - $x1) * ($y2 - $y1)}]
  set macro_top [expr {max($macro_top, $y2)}]
}
set cell_area  [starting_cell_area]
set die_height [rows_up [expr {max($macro_top, ($cell_area / $start_utilization + $kept_out) / $die_width)}]]
puts [format "cell area %.0f um2, kept out %.0f um2, slice %.2f by %.2f um" \
  $cell_area $kept_out $die_width $die_height]
set macro_locations $macro_places
write_outline {die_height macro_locations}

set outline [list 0 0 $die_width $die_height]
initialize_floorplan -die_area $outline -core_area $outline -site CoreSite
make_level_tracks

# ---------------------------------------------------------------- buffers
place_macros $macro_places
cut_macro_rows $macro_halo

# The gaps beside u_buf1 carry the channel's wires to the logic above, so
# cells there are thinned out to leave them room.
set upper [[find_macro u_buf1] getBBox]
set upper_x1 [expr {[ord::dbu_to_microns [$upper xMin]] - [lindex $macro_halo 0]}]
set upper_x2 [expr {[ord::dbu_to_microns [$upper xMax]] + [lindex $macro_halo 0]}]
set upper_y1 [ord::dbu_to_microns [$upper yMin]]
set upper_y2 [ord::dbu_to_microns [$upper yMax]]
soft_blockage 0.0 $upper_y1 $upper_x1 $upper_y2
soft_blockage $upper_x2 $upper_y1 $die_width $upper_y2

# ---------------------------------------------------------------- pins
place_level_pins

save_stage 1_floorplan
