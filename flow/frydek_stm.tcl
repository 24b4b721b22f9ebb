# ============================================================================
# frydek_stm.tcl              Block layout settings by stage
# ============================================================================

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ---------------------------------------------------------------- floorplan
# From south to north: the slice row, band 2, tier 2, band 1 and tier 1.
# The core snaps to whole sites and rows at 10.08 and 11.34. The bands
# share equally the area that gives the top's starting cells the share
# below, and the die's height follows.
set die_width        3520.0
set core_origin      {10.08 11.34}
set band_utilization 0.60
set tier_height      195.0

# Slices sit 879.84 um apart (1833 sites) from the core's corner, so that
# every copy lies on the same site and track grid and sees the same
# TopMetal1 crossings.
set slice_pitch   879.84
set slice_places {
  u_slice0 R0 10.08
  u_slice1 R0 889.92
  u_slice2 R0 1769.76
  u_slice3 R0 2649.6
}

# Tier 2 holds the coarse map, each bank centred over its slice. Tier 1
# is flush with the core's north edge. All pin rows face south, and a
# tier is a macro's 191.34 um and a halo on its pin side.
set macro_halo    {4.0 3.66}
set macro_places {
  u_cmap_bank0          R0 47.52   tier2
  u_cmap_bank1          R0 927.36  tier2
  u_cmap_bank2          R0 1807.2  tier2
  u_cmap_bank3          R0 2687.04 tier2
  u_coarse_row_left_lo  R0 30.72   tier1
  u_coarse_row_left_hi  R0 468.0   tier1
  u_pyr_sum_left        R0 905.76  tier1
  u_pyr_sum_right       R0 1830.24 tier1
  u_coarse_row_right_lo R0 2635.2  tier1
  u_coarse_row_right_hi R0 3072.48 tier1
}

# Stream ports, clk and rst_n leave north through the corridor between the
# pyramid sums. The register port, the TAP and scan leave west between the
# slice row and the core's north edge.
set corridor      {1690.24 1830.24}
set pin_layers    {Metal2 Metal4}

# ---------------------------------------------------------------- grid
set rail_width      0.44
set metal4_width    2.0
set metal4_pitch    40.0
set metal4_offset   10.0
set metal5_width    3.0
set metal5_pitch    30.0
set metal5_offset   7.5

# A VDD and VSS pair every 109.98 um, an eighth of the slice pitch.
set top1_width      10.0
set top1_pitch      109.98
set top1_offset     27.5

# The chip's ten TopMetal2 via arrays on the centerline, VDD for even k.
set tap_count       10
set tap_size        {60.0 30.0}
set plate_margin    2.0
set plate_spacing   3.0

# ---------------------------------------------------------------- placement
set signal_layers   {Metal2 Metal5}
set place_density   0.60
