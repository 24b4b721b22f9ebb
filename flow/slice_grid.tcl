# ============================================================================
# slice_grid.tcl              Slice power grid and Metal5 supply pins
# ============================================================================

source flow/load.tcl
source flow/floorplan_common.tcl
source flow/grid_common.tcl
load_design 2_scan

connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cells
# The Metal5 straps reach both side edges and are the slice's supply pins,
# on which the top's TopMetal1 straps land.
define_pdn_grid -name slice -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid slice -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid slice -layer Metal4 -width $metal4_width \
  -pitch $metal4_pitch -offset $metal4_offset
add_pdn_stripe -grid slice -layer Metal5 -width $metal5_width \
  -pitch $metal5_pitch -offset $metal5_offset -extend_to_boundary
add_pdn_connect -grid slice -layers {Metal1 Metal4}
add_pdn_connect -grid slice -layers {Metal4 Metal5}

# ---------------------------------------------------------------- buffers
# The buffers' supply pins run upright on Metal4, so Metal5 straps on the
# slice's own pitch cross them.
macro_grid buffers [list [find_macro u_buf0] [find_macro u_buf1]]

pdngen

# ---------------------------------------------------------------- die edge
# Every supply shape stays inside the die, which the top takes as the
# slice's edge.
set block [ord::get_db_block]
set die   [$block getDieArea]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
          [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "a $net_name shape at [$box xMin] [$box yMin] lies outside the die"
      }
    }
  }
}

# ---------------------------------------------------------------- supply pins
# pdngen pins only the strap ends at the edges. Each pin is widened to its
# whole strap, so that the abstract offers the top every crossing.
set metal5 [[ord::get_db_tech] findLayer Metal5]
set full_width [expr {[ord::microns_to_dbu $die_width] - 1}]
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  set straps 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5 || [$box getDX] < $full_width} continue
      odb::dbBox_create $pin $metal5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      incr straps
    }
  }
  $pin setPlacementStatus FIRM
  puts "$net_name pin straps: $straps"
}

save_stage 3_grid
