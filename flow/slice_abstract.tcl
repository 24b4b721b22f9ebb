# ============================================================================
# slice_abstract.tcl          Slice LEF and one corner's timing view
# ============================================================================

# The view's SDC names no port driver, because write_timing_model would count
# the driver into every arc. Each corner runs in a session of its own, or
# every view would take the slow corner's clock-to-output.
set ::env(SDC_NO_DRIVERS) 1
source flow/load.tcl
load_design 5_place
estimate_parasitics -placement

# ---------------------------------------------------------------- views
set views $::env(SLICE_DIR)
file mkdir $views
write_timing_model -library_name stm_slice_$corner -cell_name stm_slice \
  $views/stm_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/stm_slice.lef
}
