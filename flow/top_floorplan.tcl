# ============================================================================
# top_floorplan.tcl           Block outline, slices, macros, blockages, pins
# ============================================================================

source flow/load.tcl
source flow/floorplan_common.tcl
load_design ""

# ---------------------------------------------------------------- outline
# The slice row fills the core's width, and the die is exactly twice as
# wide as it is high. The core's height is whole rows, and the bands share
# equally what the slice row and the tiers leave of it.
lassign $core_origin core_x1 core_y1
set slice_master [[find_macro [lindex $slice_names 0]] getMaster]
set slice_width  [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]
set slice_count  [llength $slice_names]
set slice_pitch  [format %.2f [expr {$slice_width + $slice_channel}]]

set core_x2    [format %.2f [expr {$core_x1 + $slice_count * $slice_width + ($slice_count - 1) * $slice_channel}]]
set die_width  [format %.2f [expr {$core_x2 + $core_x1}]]
set die_height [format %.3f [expr {$die_width / 2.0}]]
set core_y2    [format %.2f [expr {$core_y1 + [rows_down [expr {$die_height - $die_margin - $core_y1}]]}]]

set slice_top   [format %.2f [expr {$core_y1 + $slice_height}]]
set band_height [format %.2f [expr {($core_y2 - $slice_top - 2 * $tier_height) / 2.0}]]
set tier2_top   [format %.2f [expr {$slice_top + $band_height + $tier_height}]]
set west_pins   [list $slice_top $core_y2]
set cell_area   [starting_cell_area]
puts [format "die %.2f by %.3f um, slices %.2f by %.2f um at a pitch of %.2f um" \
  $die_width $die_height $slice_width $slice_height $slice_pitch]
puts [format "bands %.2f um, slice row to %.2f, tier 2 to %.2f, core to %.2f" \
  $band_height $slice_top $tier2_top $core_y2]
puts [format "top cells %.0f um2, %.1f%% of both bands" \
  $cell_area [expr {100.0 * $cell_area / (2 * $band_height * ($core_x2 - $core_x1))}]]
if {$band_height <= 0.0} {
  error "no room for the bands"
}

# A VDD and VSS pair at the pitch nearest the setting that divides the
# slice pitch on the manufacturing grid
set top1_pitch [format %.3f [expr {$slice_pitch / round($slice_pitch / $top1_pitch)}]]
if {abs($top1_pitch * 200.0 - round($top1_pitch * 200.0)) > 1e-6} {
  error "TopMetal1 pitch $top1_pitch is off the manufacturing grid"
}

# ---------------------------------------------------------------- places
set slice_locations {}
set index 0
foreach name $slice_names {
  lappend slice_locations $name R0 [format %.2f [expr {$core_x1 + $index * $slice_pitch}]] $core_y1
  incr index
}

proc macro_size {name} {
  set master [[find_macro $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

set macro_locations {}
foreach bank $bank_names {slice_x} [lmap {name orient x y} $slice_locations {set x}] {
  lassign [macro_size $bank] width height
  set x [sites_down [expr {$slice_x + ($slice_width - $width) / 2.0}]]
  lappend macro_locations $bank R0 $x [format %.2f [expr {$tier2_top - $height}]]
}

# Tier 1 packs outward from the corridor at the die's middle.
set middle [expr {$die_width / 2.0}]
set edge [expr {$middle - $corridor_width / 2.0}]
foreach name $tier1_west {
  lassign [macro_size $name] width height
  set x [sites_down [expr {$edge - $width}]]
  lappend macro_locations $name R0 $x [format %.2f [expr {$core_y2 - $height}]]
  if {$name eq [lindex $tier1_west 0]} {
    set corridor_x1 [format %.2f [expr {$x + $width}]]
  }
  set edge [expr {$x - $tier1_gap}]
}
set edge [expr {$middle + $corridor_width / 2.0}]
foreach name $tier1_east {
  lassign [macro_size $name] width height
  set x [sites_up $edge]
  lappend macro_locations $name R0 $x [format %.2f [expr {$core_y2 - $height}]]
  if {$name eq [lindex $tier1_east 0]} {
    set corridor_x2 $x
  }
  set edge [expr {$x + $width + $tier1_gap}]
}
set corridor [list $corridor_x1 $corridor_x2]
write_outline {die_width die_height band_height tier2_top west_pins corridor slice_pitch
  top1_pitch slice_locations macro_locations}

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
set slices [lmap name $slice_names {find_macro $name}]
foreach left [lrange $slices 0 end-1] right [lrange $slices 1 end] {
  set x1 [ord::dbu_to_microns [[$left getBBox] xMax]]
  set x2 [ord::dbu_to_microns [[$right getBBox] xMin]]
  hard_blockage $x1 $core_y1 $x2 $slice_top
}

# Stream data crosses tier 2 between the coarse-map banks, so cells there
# are thinned out to leave the wires room.
set banks [lmap name $bank_names {find_macro $name}]
set tier2_bottom [expr {$tier2_top - $tier_height}]
set gap_x1 $core_x1
foreach bank $banks {
  set gap_x2 [expr {[ord::dbu_to_microns [[$bank getBBox] xMin]] - [lindex $macro_halo 0]}]
  soft_blockage $gap_x1 $tier2_bottom $gap_x2 $tier2_top
  set gap_x1 [expr {[ord::dbu_to_microns [[$bank getBBox] xMax]] + [lindex $macro_halo 0]}]
}
soft_blockage $gap_x1 $tier2_bottom $core_x2 $tier2_top

# Each bank's pins face band 2, and the wires that reach them crowd its
# top rows, so that cells there keep to 30% of the area.
foreach bank $banks {
  set box [$bank getBBox]
  create_blockage -region [list [ord::dbu_to_microns [$box xMin]] [expr {$tier2_bottom - $bank_pin_keepout}] \
    [ord::dbu_to_microns [$box xMax]] $tier2_bottom] -max_density 30
}

# ---------------------------------------------------------------- tie cells
# The register bridge's and the BIST status's registers take no reset, so
# about 90 RESET_B pins are tied high. On one tie net the repair built a
# buffer tree across the top whose far pins missed the slew limit, so
# each load gets a tie cell of its own, placed beside it.
repair_tie_fanout -separation 1.0 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 1.0 sg13g2_tielo/L_LO

# ---------------------------------------------------------------- pins
place_level_pins

save_stage 1_floorplan
