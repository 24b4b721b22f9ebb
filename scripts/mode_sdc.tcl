# ============================================================================
# mode_sdc.tcl                One mode's constraints of the final block
# ============================================================================

# The block's constraints as sign-off reads them at the slow corner, on the
# hand-off netlist and parasitics, written out with every port budget
# resolved against the built clock tree.
set mode $::env(SDC_MODE)
set kit  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

foreach name {SDC_NETLIST SDC_SPEF SDC_SLICE_LEF SDC_SLICE_LIB} {
  if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    error "$name: no such file or an empty one: $::env($name)"
  }
}

# ---------------------------------------------------------------- views
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $::env(SDC_SLICE_LEF)
read_liberty $::env(SDC_SLICE_LIB)

# ---------------------------------------------------------------- design
read_verilog $::env(SDC_NETLIST)
link_design frydek_stm
read_spef $::env(SDC_SPEF)

# ---------------------------------------------------------------- constraints
unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/frydek_stm.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 6 $::env(SDC_OUT)
puts "mode_sdc: $mode written to $::env(SDC_OUT)"
