# ============================================================================
# stm_slice.tcl               Slice layout settings by stage
# ============================================================================

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}

# ---------------------------------------------------------------- floorplan
# The width keeps 20 um between slices at the top's pitch of 879.84 um.
# The height gives the cells as they enter placement this share of the
# free area, which is the core less the buffers and their halos.
set die_width         859.68
set start_utilization 0.63

# Facing pair at the south edge: u_buf0 mirrored so that both pin rows
# face the channel between them.
set buffer_channel 120.0
set macro_halo     {4.0 3.66}
set macro_places {
  u_buf0 MX 37.92 0.0
  u_buf1 R0 37.92 311.34
}

set pin_edge        top
set clock_pin_x     430.0
set pin_layers      {Metal2 Metal4}

# ---------------------------------------------------------------- grid
set rail_width      0.44
set metal4_width    2.0
set metal4_pitch    40.0
set metal4_offset   10.0
set metal5_width    3.0
set metal5_pitch    30.0
set metal5_offset   7.5

# ---------------------------------------------------------------- placement
set signal_layers   {Metal2 Metal5}
set place_density   0.70
