# ============================================================================
# flat_design.tcl             Both levels linked flat for timing
# ============================================================================

# The slice netlist is linked as a module under each of the four copies, so
# that its own cells and parasitics are timed in place of its abstract.

set corner       $::env(FLAT_CORNER)
set modes        $::env(FLAT_MODES)
set slice_copies {u_slice0 u_slice1 u_slice2 u_slice3}
set kit          $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform     $::env(FLOW_HOME)/platforms/ihp-sg13g2

# ---------------------------------------------------------------- inputs
# A missing input stops the session before anything is read.
set inputs {}
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    error "$name: no such file or an empty one: $path"
  }
  dict set inputs $name $path
}

# ---------------------------------------------------------------- libraries
# The cells' Liberty is the platform's copy, as in the layout and sign-off.
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_corners $corner]} {
  error "unknown corner $corner"
}
set libraries [list $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
}
foreach library $libraries {
  read_liberty $library
}

# ---------------------------------------------------------------- netlists
read_verilog [dict get $inputs FLAT_SLICE_NETLIST]
read_verilog [dict get $inputs FLAT_TOP_NETLIST]
if {![link_design frydek_stm]} {
  error "frydek_stm did not link"
}
foreach copy $slice_copies {
  set found [get_cells -quiet $copy]
  if {[llength $found] != 1 || ![get_property $found is_hierarchical]} {
    error "$copy is not a linked copy of the slice netlist"
  }
}

# ---------------------------------------------------------------- scenes
# Every mode gets a scene of its own at this corner, so that one session
# times them all.
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libraries
}

# ---------------------------------------------------------------- parasitics
# The slice file describes one copy, so it is read once under each.
read_spef [dict get $inputs FLAT_TOP_SPEF]
foreach copy $slice_copies {
  read_spef -path $copy [dict get $inputs FLAT_SLICE_SPEF]
}

# ---------------------------------------------------------------- constraints
# The block's constraints, as sign-off reads them, with scan_en held and
# without the layout's switches. The port budgets count from the mean
# arrival of the built tree.
unset -nocomplain ::env(SDC_SCAN_FREE) ::env(SDC_NO_DRIVERS)
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  set ::env(SIGNOFF_MODE) $mode
  read_sdc constraints/frydek_stm.sdc
  set_propagated_clock [all_clocks]
}
