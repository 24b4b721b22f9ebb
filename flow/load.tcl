# ============================================================================
# load.tcl                    Kit, level settings and design loading
# ============================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count $::env(FLOW_THREADS)

source flow/$level.tcl
if {[file exists $level_dir/outline.tcl]} {
  source $level_dir/outline.tcl
}

# ---------------------------------------------------------------- technology
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $sram_masters {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "frydek_stm"} {
  read_lef $::env(SLICE_DIR)/stm_slice.lef
}

# ---------------------------------------------------------------- timing libraries
# Placement is timed at the slow corner only. From the clock tree on, the
# stages time the slow and the fast corner together (FLOW_CORNERS), and a
# session of its own reads each corner of a view (FLOW_CORNER).
set cell_corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set sram_corners {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# The cells' Liberty is the platform's copy, which sign-off reads. The kit's
# own (libs.ref, a later revision) has other delay tables and wider pin
# capacitance ranges, and read the top's worst path 0.35 ns slower at the
# slow corner. The memories' views are the same in both.
proc corner_libraries {corner} {
  global kit platform level sram_masters cell_corners sram_corners
  set files [list $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
  foreach macro $sram_masters {
    lappend files $kit/sg13g2_sram/lib/${macro}_[dict get $sram_corners $corner].lib
  }
  if {$level eq "frydek_stm"} {
    lappend files $::env(SLICE_DIR)/stm_slice_$corner.lib
  }
  return $files
}

set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
  define_corners {*}$corners
  foreach corner_name $corners {
    foreach file [corner_libraries $corner_name] {
      read_liberty -corner $corner_name $file
    }
  }
} else {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# ---------------------------------------------------------------- design
# The constraints leave test_mode and scan_en free in every stage of the
# layout, and keep the hold checks that shift needs.
set ::env(SDC_SCAN_FREE) 1

# A routed stage can have its wires extracted before the constraints are
# read, as sign-off does, so that at_mean_arrival picks the port budgets'
# reference registers by their clock arrivals on those wires. Picked on bare
# wires, they moved the budgets by 0.06 ns at the fast corner.
proc load_design {previous {spef ""}} {
  global level level_dir
  if {$previous eq ""} {
    read_verilog $::env(NETLIST)
    link_design $level
  } else {
    read_db $level_dir/$previous.odb
  }
  if {$spef ne ""} {
    extract_for_timing $spef
  }
  read_sdc constraints/$level.sdc
  source $::platform/setRC.tcl
}

# ---------------------------------------------------------------- parasitics
# Extraction gives each via cut the resistance of the kit's technology LEF
# (20 ohm on Via1 to Via4), as sign-off does. The estimates before routing
# keep the platform's correlated RC settings (2 ohm a cut): with the LEF's
# via values there, or with the clock nets held to Metal4 and Metal5, the
# routed clock trees spread by 0.7 to 1.0 ns against 0.4 to 0.5 ns.
set via_ohms {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Sign-off times the slow corner with 12% more wire capacitance than the
# extraction rules give and the fast corner with 12% less (the rules' spread
# about nominal). Each corner reads its own copy of the SPEF with that scale
# in its capacitance unit.
set corner_cap_scale {slow 1.12 fast 0.88 typ 1.0}

proc scaled_spef {spef scale target} {
  set in  [open $spef r]
  set out [open $target w]
  fconfigure $in  -buffersize 4000000
  fconfigure $out -buffersize 4000000
  set header 1
  while {[gets $in line] >= 0} {
    if {$header && [regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set header 0
    }
    puts $out $line
  }
  close $in
  close $out
  if {$header} {
    error "$spef has no *C_UNIT line"
  }
}

# Extracted parasitics reach the timer through a SPEF file for each corner.
proc extract_for_timing {spef} {
  global corner corners corner_cap_scale via_ohms
  set tech [ord::get_db_tech]
  dict for {layer ohms} $via_ohms {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {[info exists corners]} {
    foreach corner_name $corners {
      set target [file rootname $spef]_$corner_name.spef
      scaled_spef $spef [dict get $corner_cap_scale $corner_name] $target
      read_spef -corner $corner_name $target
    }
  } else {
    set target [file rootname $spef]_scaled.spef
    scaled_spef $spef [dict get $corner_cap_scale $corner] $target
    read_spef $target
  }
}

# Every stage leaves its database, its DEF and its netlist, which the
# equivalence check can take in place of the synthesized one.
proc save_stage {name} {
  global level_dir
  write_db      $level_dir/$name.odb
  write_def     $level_dir/$name.def
  # Readers whose technology LEF lacks the grid's via rules take the DEF too
  exec python3 flow/explicit_vias.py $level_dir/$name.def
  write_verilog $level_dir/$name.v
}

# ---------------------------------------------------------------- cells
# Only sg13g2_sdfrbpq_1 serves as a flop, clock gates come from the RTL
# alone, and the antenna cell is placed by hand.
set barred_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_* sg13g2_dfrbpq_*
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1 sg13g2_dlh* sg13g2_dll*
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
set_dont_use $barred_cells
