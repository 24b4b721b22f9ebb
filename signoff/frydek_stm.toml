# ============================================================================
# frydek_stm.toml             Sign-off configuration of the top level
# ============================================================================
include = "signoff/frydek_stm.limits.toml"
design  = "designs/frydek_stm.json"
patience = 3

[vars]
build = "build"

[files]
synth = "$build/frydek_stm/synth/frydek_stm.v"
def   = "$build/frydek_stm/final/frydek_stm.def"
gds   = "$build/frydek_stm/final/frydek_stm.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/frydek_stm.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/frydek_stm.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "stm_slice"
lef  = "$build/stm_slice/final/stm_slice.lef"
gds  = "$build/stm_slice/final/stm_slice.gds"
lib  = { slow = "$build/stm_slice/final/stm_slice_slow.lib", typical = "$build/stm_slice/final/stm_slice_typ.lib", fast = "$build/stm_slice/final/stm_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Layout additions and allowances
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are stitched by location after the first global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches between the clock domains of a scan chain"
