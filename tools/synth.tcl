# ============================================================================
# synth.tcl                   gatesyn script for one level
# ============================================================================

lassign $argv top output_dir
file mkdir $output_dir
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- libraries
# Scan flops come in by the swap after the floorplan, and lockup latches and
# hold cells only in layout. The clock gates stay free because the RTL
# instantiates them through its wrapper.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set barred_cells {
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf*
  sg13g2_dl* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
read_liberty -dont_use $barred_cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# ---------------------------------------------------------------- sources
# The top sees each hardened slice as a box that the layout fills with its
# abstract.
set boxes {}
if {$top eq "frydek_stm"} {
  set boxes {-blackbox stm_slice}
}
read_rtl -top $top -include rtl {*}$boxes $::env(RTL_FILES)

# ---------------------------------------------------------------- settings
# Registers keep their names, polarity and number, so that the sign-off
# check against the RTL can pair every one of them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [expr {$top eq "frydek_stm" ? {rst_n reg_rst_n trst_n} : {rst_n}}]
if {[info exists ::env(SYNTH_KEEP_MODULES)] && $::env(SYNTH_KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place $::env(SYNTH_KEEP_MODULES)
}

read_sdc -read_dir /opt/signoff constraints/$top.sdc

# An always-open clock gate would be removed without this
set clock_gates [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1" *]
puts "clock gates kept: [llength $clock_gates]"
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# ---------------------------------------------------------------- build
# The stages guide the equivalence check and leave the netlist as it is.
synthesize -stages $output_dir/stages
write_netlist $output_dir/$top.v
report_results > $output_dir/results.rpt
report_cell_usage > $output_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $output_dir/paths.rpt
