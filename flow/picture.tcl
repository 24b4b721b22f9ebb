# ============================================================================
# picture.tcl                 PNG of a stage from its DEF
# ============================================================================

set level    $::env(LEVEL)
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/$level.tcl

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "frydek_stm"} {
  read_lef $::env(SLICE_DIR)/stm_slice.lef
}
read_def $::env(PICTURE_DEF)

# ---------------------------------------------------------------- image
# Signal wires are hidden, so that the grid, the macros and the rows show.
if {![info exists ::env(PICTURE_WIDTH)]} {
  set ::env(PICTURE_WIDTH) 2400
}
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} $::env(PICTURE)
