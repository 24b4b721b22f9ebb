# ============================================================================
# top_floorplan.tcl           Block outline, slices, macros, blockages, pins
# ============================================================================

source flow/load.tcl
source flow/floorplan_common.tcl
load_design ""

# ---------------------------------------------------------------- outline
lassign $core_origin core_x1 core_y1
set core_x2 [expr {$core_x1 + floor(($die_width - 2 * $core_x1) / 0.48 + 1e-6) * 0.48}]
set slice_height [ord::dbu_to_microns [[[find_macro u_slice0] getMaster] getHeight]]
set band_height [rows_up [expr {[starting_cell_area] / $band_utilization / 2.0 / ($core_x2 - $core_x1)}]]

set slice_top [expr {$core_y1 + $slice_height}]
set tier2_top [expr {$slice_top + $band_height + $tier_height}]
set core_y2   [expr {$core_y1 + [rows_up [expr {$tier2_top + $band_height + $tier_height - $core_y1}]]}]
set die_height [expr {$core_y2 + 10.0}]
set west_pins [list $slice_top $core_y2]
puts [format "bands %.2f um, slice row to %.2f, tier 2 to %.2f, core to %.2f, die %.2f by %.2f um" \
  $band_height $slice_top $tier2_top $core_y2 $die_width $die_height]

set slice_locations [concat {*}[lmap {name orient x} $slice_places {list $name $orient $x $core_y1}]]
set tier_tops [dict create tier2 $tier2_top tier1 $core_y2]
set macro_locations [concat {*}[lmap {name orient x tier} $macro_places {
  set height [ord::dbu_to_microns [[[find_macro $name] getMaster] getHeight]]
  list $name $orient $x [format %.2f [expr {[dict get $tier_tops $tier] - $height}]]
}]]
write_outline {die_height band_height tier2_top west_pins slice_locations macro_locations}

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] -site CoreSite
make_level_tracks

# ---------------------------------------------------------------- slices and macros
place_macros $slice_locations
place_macros $macro_locations
cut_macro_rows $macro_halo

# ---------------------------------------------------------------- blockages
# No top logic belongs in the channels between the slices, which only the
# TopMetal1 straps cross.
set slices [lmap {name orient x} $slice_places {find_macro $name}]
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  set x1 [ord::dbu_to_microns [[$left getBBox] xMax]]
  set x2 [ord::dbu_to_microns [[$right getBBox] xMin]]
  set y2 [ord::dbu_to_microns [[$left getBBox] yMax]]
  hard_blockage $x1 $core_y1 $x2 $y2
}

# Stream data crosses tier 2 between the coarse-map banks, so cells there
# are thinned out to leave the wires room.
set banks [lmap name {u_cmap_bank0 u_cmap_bank1 u_cmap_bank2 u_cmap_bank3} {find_macro $name}]
set tier2_bottom [expr {$tier2_top - $tier_height}]
set gap_x1 $core_x1
foreach bank $banks {
  set gap_x2 [expr {[ord::dbu_to_microns [[$bank getBBox] xMin]] - [lindex $macro_halo 0]}]
  soft_blockage $gap_x1 $tier2_bottom $gap_x2 $tier2_top
  set gap_x1 [expr {[ord::dbu_to_microns [[$bank getBBox] xMax]] + [lindex $macro_halo 0]}]
}
soft_blockage $gap_x1 $tier2_bottom $core_x2 $tier2_top

# ---------------------------------------------------------------- pins
place_level_pins

save_stage 1_floorplan
