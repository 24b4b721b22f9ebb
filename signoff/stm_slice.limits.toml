# ----------------------------------------------------------------------
# stm_slice.limits.toml       Slice limits of the specification
# ----------------------------------------------------------------------
kind  = "block"
kit   = "ihp-sg13g2"
cells = 48000

# Slice share of the 1.6% that both levels get at the virus power
[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.8125
uncertainty_ns = [0.05, 0.234]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Outline at 63% starting utilization of the free area
# (specification, Floorplan): slice 1337.76 x 1928.64 um
[[goal]]
figure = "die_area_um2"
max    = 2582000
