# ============================================================================
# stm_slice.tcl               Slice layout settings by stage
# ============================================================================

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}

# ---------------------------------------------------------------- floorplan
# The height gives the cells as they enter placement this share of the
# free area, which is the core less the buffers and their halos. The width
# is the one at which the block comes out twice as wide as it is high.
set start_utilization 0.63

# The rows stop one Metal1 track short of the south and north edges, so
# that the rails on the core's edges stay inside the die.
set core_edge         0.42

# Facing pair at the south edge, centred in the width: u_buf0 mirrored so
# that both pin rows face the channel between them.
set buffer_channel 120.0
set macro_halo     {4.0 3.66}
set macro_places {
  u_buf0 MX 0.0
  u_buf1 R0 311.34
}

# The ports run along the north edge in the order of the top's units above
# them. The fill buses come down through the tier 2 gaps at both sides of
# the slice, and the coarse-map port meets its bank's wrapper over the
# middle, where the clock enters too.
set pin_edge   top
set pin_order {
  fill_left_valid fill_left_column* fill_left_data*
  row_start row_done row_busy row_stall bist_start bist_done bist_fail cfg_index*
  rst_n test_mode scan_en scan_in* scan_out*
  cm_req_valid cm_req_addr* cm_resp_valid cm_resp_data*
  res_valid res_data* res_ready
  fill_right_valid fill_right_column* fill_right_data*
}
set pin_layers {Metal2 Metal4}
set pin_size   {0.2 1.0}

# ---------------------------------------------------------------- grid
set rail_width      0.44
set metal4_width    2.0
set metal4_pitch    40.0
set metal4_offset   10.0
set metal5_width    3.0
set metal5_pitch    30.0
set metal5_offset   7.5

# ---------------------------------------------------------------- scan
# Chains by scan port bit, the edge with their ports, and the depth of the
# rows that a chain runs along that edge, to and fro
set scan_edge  top
set scan_ports {0 1 2 3}
set scan_row   37.8

# ---------------------------------------------------------------- placement
set signal_layers   {Metal2 Metal5}
set clock_layers    Metal3-Metal5
set place_density   0.70

# ---------------------------------------------------------------- clock tree
# The SRAMs' clock pins lead the mean flop arrival by this much, taken from
# a tree net within the reach of their gates and padded with small
# buffers. Every hold check keeps the margin that hold into the SRAMs
# needs.
set cts_root_buffer  sg13g2_buf_16
set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
# Leaves behind the clock gates reached sinks 450 um apart and missed the
# clock slew limit once routed, so a leaf cluster spans 120 um at most.
set cts_cluster_diameter 120
set macro_clock_lead  0.5
set macro_clock_reach 150.0
set macro_clock_pad   sg13g2_buf_2

# The roots of the other clocks take up to so many of these, until their
# flops meet the clk flops in shift.
set root_pad          sg13g2_buf_4
set root_pad_limit    40
set hold_margin      0.1

# ---------------------------------------------------------------- routing
# Routing capacity kept back on each layer, most on the crowded lower
# layers, and the antenna ratio margin in percent. Fill is filler cells
# alone, because the kit's decap cells break Metal1 spacing (M1.b).
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}
set antenna_cell      sg13g2_antennanp
set antenna_margin    30
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ---------------------------------------------------------------- repair after routing
# Repairs keep these margins in hand: sign-off extracts the slow corner
# with the kit's maximum RC, about 11% over the nominal rules of the flow.
# Slew and load margins are in percent of each limit, setup in ns.
set slew_margin       20
set cap_margin        15
set setup_margin      0.4
set eco_rounds        4
