# ============================================================================
# frydek_stm.tcl              Block layout settings by stage
# ============================================================================

set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# ---------------------------------------------------------------- floorplan
# From south to north: the slice row, band 2, tier 2, band 1 and tier 1.
# The core snaps to whole sites and rows at 10.08 and 11.34, and the die
# is twice as wide as it is high. The slice row sets the width, and the
# bands share what the height leaves beside the slices and tiers. The slice
# is sized so that the bands give the top's starting cells the share below.
set core_origin      {10.08 11.34}
set die_margin       10.0
set band_utilization 0.60
set tier_height      195.0

# Slices sit one slice width and a channel apart from the core's corner, so
# that every copy lies on the same site and track grid and sees the same
# TopMetal1 crossings.
# The pitch is also a whole number of TopMetal1 tracks (3.28 um), because
# the grid snaps the straps that it adds in the channels to those tracks.
set slice_names      {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_channel    20.16
set slice_pitch_step 19.68

# Tier 2 holds the coarse map, each bank centred over its slice. Tier 1
# is flush with the core's north edge and lists its macros from the west,
# packed towards the corridor at the middle of the die. All pin rows face
# south, and a tier is a macro's 191.34 um and a halo on its pin side.
set macro_halo    {4.0 3.66}
set bank_names    {u_cmap_bank0 u_cmap_bank1 u_cmap_bank2 u_cmap_bank3}
set tier1_west    {u_pyr_sum_left u_coarse_row_left_hi u_coarse_row_left_lo}
set tier1_east    {u_pyr_sum_right u_coarse_row_right_lo u_coarse_row_right_hi}
set tier1_gap     20.16
set bank_pin_keepout 40.0

# Stream ports, clk and rst_n leave north through the corridor between the
# pyramid sums. The register port, the TAP and scan leave west between the
# slice row and the core's north edge.
set corridor_width 140.0
set pin_layers     {Metal2 Metal4}

# ---------------------------------------------------------------- grid
set rail_width      0.44
set metal4_width    2.0
set metal4_pitch    40.0
set metal4_offset   10.0
set metal5_width    3.0
set metal5_pitch    30.0
set metal5_offset   7.5

# A VDD and VSS pair about every 110 um. The floorplan takes the pitch
# nearest to this that divides the slice pitch.
set top1_width      10.0
set top1_pitch      110.0
set top1_offset     27.5

# The chip's ten TopMetal2 via arrays on the centerline, VDD for even k.
set tap_count       10
set tap_size        {60.0 30.0}
set plate_margin    2.0
set plate_spacing   3.0

# ---------------------------------------------------------------- scan
# Chains by scan port bit, the edge with their ports, and the depth of the
# rows that a chain runs along that edge, to and fro. The slices' chains pass through ports 0
# to 15.
set scan_edge  left
set scan_ports {16 17 18 19}
set scan_row   37.8

# No chain ends on a synchronizer stage, a register that a crossing starts
# from, or a slice's reset register.
set scan_end_exclude {*.stage1* *.stage2* u_regs.*_level* u_regs.bist_status* u_regs.status_given* u_tap.status_want* u_regs.access_rdata* slice_rst_q*}

# ---------------------------------------------------------------- placement
# Below 0.5 the bands' wires grow faster than the crowding falls. At 0.6
# global routing overflowed in band 2 where the coarse matcher's logic met
# the banks' pins.
set signal_layers   {Metal2 Metal5}
set clock_layers    Metal3-Metal5
set place_density   0.50

# ---------------------------------------------------------------- clock tree
# The SRAMs' clock pins lead the mean flop arrival by this much, taken from
# a tree net within the reach of their gates and padded with small
# buffers. Every hold check keeps the margin that hold into the SRAMs
# needs.
set cts_root_buffer  sg13g2_buf_16
set cts_buffers      {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_cluster_size 8
set macro_clock_lead  0.5
set macro_clock_reach 400.0
set macro_clock_pad   sg13g2_buf_2

# The roots of the other clocks take up to so many of these, until their
# flops meet the clk flops in shift.
set root_pad          sg13g2_buf_4
set root_pad_limit    40

# Each slice's clock pin is padded with these, until the slice's flops
# meet the mean arrival at the top's flops.
set slice_clock_pad   sg13g2_buf_8
# The ECO aligns the slices' clock pins to the top's flops once more on
# the extracted layout, and adds this much to the mean flop latency of the
# slice's timing view: timed flat over both levels, the copies' flops
# arrived 0.078 to 0.086 ns (at the flow's derates) later than the view's
# latency and the top's extracted pin arrival add up to.
set slice_clock_bias  0.08

# The ECO brings each slice's flops this far ahead of the top's mean and
# each SRAM's clock pin into this lead range, on the extracted layout. The
# top's macros lead the flops by most, and the slices' flops end up to 0.41
# ns after their own mean, so both move toward the middle to keep the skew
# over every flop and macro pin inside 0.8 ns.
set slice_clock_offset     -0.14
set macro_clock_lead_range {0.39 0.45}

set hold_margin      0.1

# ---------------------------------------------------------------- routing
# Routing capacity kept back on each layer, most on the crowded lower
# layers, and the antenna ratio margin in percent. Fill is filler cells
# alone, because the kit's decap cells break Metal1 spacing (M1.b).
set layer_adjustments {Metal2 0.3 Metal3 0.15 Metal4 0.1 Metal5 0.1}
set antenna_cell      sg13g2_antennanp
set antenna_margin    30
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hold is not repaired on global routes. Their estimate of the top's clock
# wires showed 2,063 ends short of hold and took 4,915 delay cells, where
# the extracted layout had the same paths 0.7 to 1.1 ns over the margin
# and 1 ns short of setup (run full-3). The ECO repairs hold on the
# extracted layout.
set global_route_hold_repair 0

# ---------------------------------------------------------------- repair after routing
# Repairs keep these margins in hand: sign-off extracts the slow corner
# with the kit's maximum RC, about 11% over the nominal rules of the flow.
# Slew and load margins are in percent of each limit, setup in ns.
set slew_margin       35
set cap_margin        15
set setup_margin      0.4
set eco_rounds        6

# Setup repair touches thousands of nets, and their new routes detour
# through the crowded band over the slices. After the first round the ECO
# repairs only hold, the worst setup path, and the slews and loads within a
# small margin of their limits, which touches far fewer nets.
set eco_setup_rounds     1
set eco_late_slew_margin 10

# Setup is judged and repaired in the ECO with test_mode and scan_en held at
# 0, as sign-off's func mode times it. Left free, the reset's test bypass to
# the slices, which func does not time (review K9), stays the worst path
# that no repair can mend, and the later rounds, which repair only the
# worst path, left a path of the coarse matcher 0.024 ns short at the route
# check (run full-6, release-3).
set eco_setup_func_mode  1
