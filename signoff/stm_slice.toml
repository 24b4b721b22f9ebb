# ============================================================================
# stm_slice.toml              Sign-off configuration of the fine slice
# ============================================================================
include  = "signoff/stm_slice.limits.toml"
design   = "designs/stm_slice.json"
patience = 2

[vars]
build = "build"

[files]
synth = "$build/stm_slice/synth/stm_slice.v"
def   = "$build/stm_slice/final/stm_slice.def"
gds   = "$build/stm_slice/final/stm_slice.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/stm_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/stm_slice.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Used only by the top units that the bench runs around the slice
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# ----------------------------------------------------------------------------
# Port budgets of the partition
# ----------------------------------------------------------------------------
# Every data port is registered on both sides of the slice boundary, so a
# port path spends at most 5 ns of the period outside the slice. rst_n comes
# from the top's reset synchronizer and keeps 3 ns for its tree there.
[[timing.port]]
name      = ["cfg_index*", "row_start", "fill_*", "cm_resp_*", "res_ready", "bist_start",
             "scan_in*", "row_done", "row_busy", "row_stall", "cm_req_*", "res_valid",
             "res_data*", "bist_done", "bist_fail", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = ["rst_n"]
modes    = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 20.0

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The requirement counts each row buffer at one access in every cycle, which
# the schedule does not reach. Each buffer is given the write energy of its
# Liberty view (80.0 pJ at the typical corner) at 128 MHz on top of the
# activity of the workload run.
[power]
macro_mw.RM_IHPSG13_1P_512x64_c2_bm_bist = 10.24

# ----------------------------------------------------------------------------
# Layout additions and allowances
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what   = "unread_input"
names  = ["cm_resp_data[60]", "cm_resp_data[61]", "cm_resp_data[62]", "cm_resp_data[63]"]
reason = "bits 63 to 60 of a coarse-map word are zero by the word format; the port carries the macro's whole word"
