# ----------------------------------------------------------------------
# frydek_stm.limits.toml      Block limits of the specification
# ----------------------------------------------------------------------
kind  = "block"
kit   = "ihp-sg13g2"
cells = 56000

# Drop at the virus power. The 2% limit holds at 1.25 times that power,
# so both levels together get 1.6%, and the top takes 1.2% of it.
[limits]
ir_drop_pct = 1.2

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.8125

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------
[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 7.8125
uncertainty_ns = [0.05, 0.234]

[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = ["tck"]
modes          = ["func"]
period_ns      = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------
[[timing.port]]
name      = ["s_axis_*", "m_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver    = "sg13g2_buf_4"
load_ff   = 10.0

[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name      = ["tms", "tdi", "tdo"]
modes     = ["func"]
input_ns  = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------
# Pass-two throughput against L/8 pixel per cycle
[[goal]]
figure = "throughput_ratio"
value  = "bench_row_cycles * bench_lanes / 5120"
max    = 1.02

# Outline at the slice's 63% starting utilization and the 2:1 shape
# (specification, Floorplan): die 5431.68 x 2715.84 um
[[goal]]
figure = "die_area_um2"
max    = 14760000
