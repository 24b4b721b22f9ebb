# ============================================================================
# top_grid.tcl                Block grid, slice joins and tap landing plates
# ============================================================================

source flow/load.tcl
source flow/floorplan_common.tcl
source flow/grid_common.tcl
load_design 2_scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- bands
# The bands repeat the slice's Metal1, Metal4 and Metal5 grid. TopMetal1
# runs over the whole die, slices included.
define_pdn_grid -name block -voltage_domains CORE
add_pdn_stripe -grid block -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid block -layer Metal4 -width $metal4_width \
  -pitch $metal4_pitch -offset $metal4_offset
add_pdn_stripe -grid block -layer Metal5 -width $metal5_width \
  -pitch $metal5_pitch -offset $metal5_offset
add_pdn_stripe -grid block -layer TopMetal1 -width $top1_width \
  -pitch $top1_pitch -offset $top1_offset -extend_to_boundary
add_pdn_connect -grid block -layers {Metal1 Metal4}
add_pdn_connect -grid block -layers {Metal4 Metal5}
add_pdn_connect -grid block -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------- macros and slices
macro_grid srams [lmap {name orient x y} $macro_locations {find_macro $name}]

# TopVia1 joins every TopMetal1 strap to each slice Metal5 strap it crosses.
define_pdn_grid -macro -name slices -instances $slice_names -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {Metal5 TopMetal1}

pdngen

# ---------------------------------------------------------------- landing plates
# The chip's via arrays sit on the centerline at (k + 0.5) W/10, VDD for even
# k. At this strap pitch an array would fall over straps of both nets, so
# each gets a TopMetal1 plate of its own net. The plate reaches on east and
# west to the nearby straps of its net, short of the midpoint to the next
# array. The other net's straps are cut around the plate and stay joined
# through the Metal5 straps that each end crosses.
#
# The plate is exactly as high as the array's site, 30 um, and reaches
# plate_margin beyond it on east and west only. TopMetal1 that is wider
# than 30 um both ways needs slits (kit rule Slt.c.TM1), and no slit can
# stand inside the site, which the array fills.
#
# No bus runs along the tap line. A TopMetal1 bus of one net cuts every
# strap of the other, whose current must then cross it on the slices'
# Metal4. With a VSS bus south of the arrays, all VDD current for the
# southern two thirds of the slices took that way, and VDD dropped twice
# as far as VSS.
set block  [ord::get_db_block]
set top1   [[ord::get_db_tech] findLayer TopMetal1]
set dbu    [ord::microns_to_dbu 1.0]
set centre_y [expr {$die_height / 2.0}]
lassign $tap_size tap_width tap_height

proc net_straps {net layer} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
        lappend straps $box
      }
    }
  }
  return $straps
}

proc via_top_layer {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}

# The box loses its part from y1 to y2, in database units.
proc cut_box {swire box y1 y2} {
  set layer [$box getTechLayer]
  set x1 [$box xMin]
  set x2 [$box xMax]
  set bottom [$box yMin]
  set top    [$box yMax]
  odb::dbSBox_destroy $box
  if {$bottom < $y1} {
    odb::dbSBox_create $swire $layer $x1 $bottom $x2 $y1 STRIPE
  }
  if {$top > $y2} {
    odb::dbSBox_create $swire $layer $x1 $y2 $x2 $top STRIPE
  }
}

set plates {}
for {set k 0} {$k < $tap_count} {incr k} {
  set own   [$block findNet [expr {$k % 2 ? "VSS" : "VDD"}]]
  set other [$block findNet [expr {$k % 2 ? "VDD" : "VSS"}]]
  set centre_x [expr {($k + 0.5) * $die_width / $tap_count}]
  set reach    [expr {$die_width / $tap_count / 2.0 - $plate_spacing - $top1_width}]

  set x1 [expr {$centre_x - $tap_width / 2.0 - $plate_margin}]
  set x2 [expr {$centre_x + $tap_width / 2.0 + $plate_margin}]
  foreach strap [net_straps $own $top1] {
    set strap_x [expr {([$strap xMin] + [$strap xMax]) / 2.0 / $dbu}]
    if {abs($strap_x - $centre_x) <= $reach} {
      set x1 [expr {min($x1, [$strap xMin] / double($dbu))}]
      set x2 [expr {max($x2, [$strap xMax] / double($dbu))}]
    }
  }
  set y1 [expr {$centre_y - $tap_height / 2.0}]
  set y2 [expr {$centre_y + $tap_height / 2.0}]

  set cut_x1 [ord::microns_to_dbu [expr {$x1 - $plate_spacing}]]
  set cut_x2 [ord::microns_to_dbu [expr {$x2 + $plate_spacing}]]
  set cut_y1 [ord::microns_to_dbu [expr {$y1 - $plate_spacing}]]
  set cut_y2 [ord::microns_to_dbu [expr {$y2 + $plate_spacing}]]
  set cuts 0
  foreach swire [$other getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $cut_x1 || [$box xMin] >= $cut_x2} continue
      if {[$box yMax] <= $cut_y1 || [$box yMin] >= $cut_y2} continue
      if {[$box isVia]} {
        if {[via_top_layer $box] eq $top1} {
          odb::dbSBox_destroy $box
        }
      } elseif {[$box getTechLayer] eq $top1} {
        cut_box $swire $box $cut_y1 $cut_y2
        incr cuts
      }
    }
  }

  set plate_wire [lindex [$own getSWires] 0]
  odb::dbSBox_create $plate_wire $top1 [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2] STRIPE
  lappend plates [list [$own getName] $centre_x $x1 $x2]
  puts [format "tap %d %s plate %.2f to %.2f, %d straps of %s cut" \
    $k [$own getName] $x1 $x2 $cuts [$other getName]]
}

# ---------------------------------------------------------------- block pins
# The block's supply pins are the via arrays' own areas on the plates,
# snapped to the manufacturing grid: the array centres fall on tenths of
# the die width, and eight of the ten lie off the 5 nm grid.
set grid [[ord::get_db_tech] getManufacturingGrid]
proc on_grid {microns} {
  global grid
  expr {round([ord::microns_to_dbu $microns] / double($grid)) * $grid}
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  set pin [odb::dbBPin_create $bterm]
  foreach plate $plates {
    lassign $plate plate_net centre_x
    if {$plate_net ne $net_name} continue
    odb::dbBox_create $pin $top1 \
      [on_grid [expr {$centre_x - $tap_width / 2.0}]] \
      [on_grid [expr {$centre_y - $tap_height / 2.0}]] \
      [on_grid [expr {$centre_x + $tap_width / 2.0}]] \
      [on_grid [expr {$centre_y + $tap_height / 2.0}]]
  }
  $pin setPlacementStatus FIRM
}

save_stage 3_grid
