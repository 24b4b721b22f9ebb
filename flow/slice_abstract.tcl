# ============================================================================
# slice_abstract.tcl          Slice LEF and one corner's timing view
# ============================================================================

# The view's SDC names no port driver, because write_timing_model would count
# the driver into every arc. Each corner runs in a session of its own, or
# every view would take the slow corner's clock-to-output.
set ::env(SDC_NO_DRIVERS) 1
set ::clock_tree_built 1
source flow/load.tcl
load_design 9_eco
set_propagated_clock [all_clocks]
extract_for_timing $level_dir/reports/10_view_$corner.spef

# ---------------------------------------------------------------- views
set views $::env(SLICE_DIR)
file mkdir $views
write_timing_model -library_name stm_slice_$corner -cell_name stm_slice \
  $views/stm_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/stm_slice.lef
}

# ---------------------------------------------------------------- clock latency
# The mean arrival at the slice's flops, from its clock pin, which the top
# balances its own flops against
if {$corner eq "slow"} {
  source flow/netlist_common.tcl
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend arrivals [get_property [get_pins [pin_name [$inst findITerm CLK]]] arrival_max_rise]
    }
  }
  set channel [open $views/stm_slice_clock.tcl w]
  puts $channel "# Mean flop clock arrival of the slice at the slow corner, written by the layout flow"
  puts $channel [format "set slice_flop_latency %.3f" \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  close $channel
}
