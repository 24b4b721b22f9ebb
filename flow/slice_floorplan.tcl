# ============================================================================
# slice_floorplan.tcl         Slice outline, buffers, blockages and pins
# ============================================================================

source flow/load.tcl
source flow/floorplan_common.tcl
load_design ""

# ---------------------------------------------------------------- free area
lassign $macro_halo halo_x halo_y
set kept_out 0.0
set macro_top 0.0
foreach {name orient y} $macro_places {
  set master [[find_macro $name] getMaster]
  set width  [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set y1 [expr {max(0.0, $y - $halo_y)}]
  set y2 [expr {$y + $height + $halo_y}]
  set kept_out [expr {$kept_out + ($width + 2 * $halo_x) * ($y2 - $y1)}]
  set macro_top [expr {max($macro_top, $y2)}]
}
set cell_area  [starting_cell_area]
set slice_area [expr {$cell_area / $start_utilization + $kept_out}]

# ---------------------------------------------------------------- width
# The block's width grows with the slice width and its height falls, so
# bisection finds the width at which the block is twice as high as wide.
# The top's settings are read in an interpreter of their own.
set top_settings [interp create]
$top_settings eval {source flow/frydek_stm.tcl}
foreach name {core_origin die_margin band_utilization tier_height slice_names slice_channel
              slice_pitch_step} {
  set top_$name [$top_settings eval [list set $name]]
}
interp delete $top_settings
lassign $top_core_origin top_core_x top_core_y
set slice_count [llength $top_slice_names]
set top_cell_area [netlist_cell_area $::env(TOP_NETLIST)]

proc block_excess {width} {
  global slice_count top_core_x top_core_y top_die_margin top_slice_channel
  global top_band_utilization top_tier_height top_cell_area slice_area
  set core_width [expr {$slice_count * $width + ($slice_count - 1) * $top_slice_channel}]
  set bands [expr {$top_cell_area / $top_band_utilization / $core_width}]
  set block_width  [expr {$core_width + 2 * $top_core_x}]
  set block_height [expr {$top_core_y + $slice_area / $width + $bands + 2 * $top_tier_height + $top_die_margin}]
  expr {$block_width - 2.0 * $block_height}
}

set narrow 100.0
set wide   10000.0
while {$wide - $narrow > 0.01} {
  set middle [expr {($narrow + $wide) / 2.0}]
  if {[block_excess $middle] < 0.0} {
    set narrow $middle
  } else {
    set wide $middle
  }
}
set pitch_steps [expr {ceil(($wide + $top_slice_channel) / $top_slice_pitch_step - 1e-6)}]
set die_width   [format %.2f [expr {$pitch_steps * $top_slice_pitch_step - $top_slice_channel}]]
set core_height [rows_up [expr {max($macro_top, $slice_area / $die_width)}]]
set die_height  [format %.2f [expr {$core_height + 2 * $core_edge}]]
puts [format "cell area %.0f um2, kept out %.0f um2, top cells %.0f um2, slice %.2f by %.2f um" \
  $cell_area $kept_out $top_cell_area $die_width $die_height]

# ---------------------------------------------------------------- places
# The rows start on the first row edge above the core's edge, since the
# floorplan puts rows on whole row heights from the die's origin; the
# buffers' places count from there, so that they lie inside the rows' span.
set first_row [rows_up $core_edge]
set macro_locations {}
foreach {name orient y} $macro_places {
  set width [ord::dbu_to_microns [[[find_macro $name] getMaster] getWidth]]
  lappend macro_locations $name $orient [sites_down [expr {($die_width - $width) / 2.0}]] \
    [format %.2f [expr {$y + $first_row}]]
}
set clock_pin_x [sites_down [expr {$die_width / 2.0}]]
write_outline {die_width die_height macro_locations clock_pin_x}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $core_edge $die_width [expr {$core_edge + $core_height}]] -site CoreSite
make_level_tracks

# ---------------------------------------------------------------- buffers
place_macros $macro_locations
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
