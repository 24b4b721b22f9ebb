# ============================================================================
# utilization.tcl             Cell area over a level's free area
# ============================================================================

set level $::env(LEVEL)
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level.tcl
if {[file exists $::env(LEVEL_DIR)/outline.tcl]} {
  source $::env(LEVEL_DIR)/outline.tcl
}

# ---------------------------------------------------------------- design
if {[ord::get_db_block] eq "NULL"} {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  if {$level eq "frydek_stm"} {
    read_lef $::env(SLICE_DIR)/stm_slice.lef
  }
  read_def $::env(CHECK_DEF)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------- areas
# The free area is the core less every macro and its halo. Fill, decap and
# antenna cells are not counted as cells.
proc box_area {x1 y1 x2 y2} {
  expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}
}

set core [$block getCoreArea]
set core_x1 [ord::dbu_to_microns [$core xMin]]
set core_y1 [ord::dbu_to_microns [$core yMin]]
set core_x2 [ord::dbu_to_microns [$core xMax]]
set core_y2 [ord::dbu_to_microns [$core yMax]]
set core_area [box_area $core_x1 $core_y1 $core_x2 $core_y2]

lassign $macro_halo halo_x halo_y
set kept_out 0.0
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kept_out [expr {$kept_out + [box_area \
      [expr {max($core_x1, [ord::dbu_to_microns [$box xMin]] - $halo_x)}] \
      [expr {max($core_y1, [ord::dbu_to_microns [$box yMin]] - $halo_y)}] \
      [expr {min($core_x2, [ord::dbu_to_microns [$box xMax]] + $halo_x)}] \
      [expr {min($core_y2, [ord::dbu_to_microns [$box yMax]] + $halo_y)}]]}]
    continue
  }
  if {[string match "sg13g2_fill_*" [$master getName]] || [string match "sg13g2_decap_*" [$master getName]]
      || [$master getName] eq "sg13g2_antennanp"} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                   * [ord::dbu_to_microns [$master getHeight]]}]
  incr cell_count
}

set free_area   [expr {$core_area - $kept_out}]
set utilization [expr {$cell_area / $free_area}]
puts [format "%-24s %12.1f um2" "core area" $core_area]
puts [format "%-24s %12.1f um2" "macros and halos" $kept_out]
puts [format "%-24s %12.1f um2" "free area" $free_area]
puts [format "%-24s %12.1f um2 in %d cells" "cell area" $cell_area $cell_count]
puts [format "%-24s %12.1f %%" "utilization of free area" [expr {100.0 * $utilization}]]
