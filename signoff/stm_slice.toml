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
