# ============================================================================
# floorplan_common.tcl        Tracks, macro places and halos
# ============================================================================

# ---------------------------------------------------------------- tracks
# The cells sit on a 0.48 by 0.42 grid on every signal layer, which the
# stock tracks miss. The grid starts at the die's corner in both levels,
# and each slice sits on it, so that its own tracks continue in the top.
proc make_level_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0
}

# ---------------------------------------------------------------- macros
# Each entry names a macro by a part of its instance path, which must match
# exactly one block.
proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_macros {places} {
  foreach {name orient x y} $places {
    set inst [find_macro $name]
    $inst setOrient $orient
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    puts "placed [$inst getName] $orient at $x $y"
  }
}

# The rows under each macro and its halo go, which keeps every cell out of
# the halo.
proc cut_macro_rows {halo} {
  lassign $halo halo_x halo_y
  cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
}

# ---------------------------------------------------------------- pins
# The slice's ports leave by its north edge in the settings' order, evenly
# spaced, with the clock at the middle for the top's tree. The top's stream
# ports, clk and rst_n leave north through the corridor, the rest west.
# Placement calls this again once the cells have places to pull the top's
# pins to.
proc place_level_pins {} {
  global level pin_layers
  if {$level eq "stm_slice"} {
    place_slice_pins
  } else {
    global corridor west_pins
    set north_ports [port_names {clk rst_n s_axis_* m_axis_*}]
    set west_ports  [port_names {reg_* tck trst_n tms tdi tdo test_mode scan_en scan_in* scan_out*}]
    set_io_pin_constraint -pin_names $north_ports -region top:[join $corridor -]
    set_io_pin_constraint -pin_names $west_ports  -region left:[join $west_pins -]
    place_pins -hor_layers Metal3 -ver_layers $pin_layers -min_distance 0.96
  }
}

# A pin goes on Metal4 unless it would meet a Metal4 strap of the grid, and
# on Metal2 then.
proc place_slice_pins {} {
  global pin_order pin_layers pin_size clock_pin_x die_width die_height
  global metal4_offset metal4_pitch metal4_width
  set names {}
  foreach pattern $pin_order {
    lappend names {*}[lsort -dictionary [port_names $pattern]]
  }
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $port ne "clk" && $port ni $names} {
      lappend missing $port
    }
  }
  if {[llength $missing]} {
    error "ports missing from the pin order: $missing"
  }

  set middle [expr {[llength $names] / 2}]
  set step [expr {($clock_pin_x - 5.0) / max($middle, [llength $names] - $middle)}]
  set names [linsert $names $middle clk]
  lassign $pin_layers lower_layer upper_layer
  set index 0
  foreach name $names {
    set x [expr {round(($clock_pin_x + ($index - $middle) * $step) / 0.48) * 0.48}]
    set strap [expr {fmod($x - $metal4_offset + $metal4_pitch, $metal4_pitch)}]
    set layer [expr {$index % 2 ? $lower_layer : $upper_layer}]
    if {$strap < $metal4_width + 1.5 || $strap > $metal4_pitch - 1.5} {
      set layer $lower_layer
    }
    place_pin -pin_name $name -layer $layer -location [list [format %.2f $x] $die_height] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

proc port_names {patterns} {
  lmap port [get_ports $patterns] {get_name $port}
}

# ---------------------------------------------------------------- blockages
proc soft_blockage {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2] -soft
}

proc hard_blockage {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# ---------------------------------------------------------------- sizing
# Cell area as placement will start it: every flop counts as the scan flop
# that replaces it after the floorplan.
proc master_area {master} {
  if {[string match "sg13g2_dfrbp*" [$master getName]]} {
    set master [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
  }
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc starting_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# The same for a level that is not loaded, read from its netlist, which has
# one cell instance at the start of a line.
proc netlist_cell_area {file} {
  set db [ord::get_db]
  set area 0.0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+)\s} $line -> name]} continue
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "$file names $name, which no library holds"
    }
    set area [expr {$area + [master_area $master]}]
  }
  close $channel
  return $area
}

proc rows_up {length} {
  format %.2f [expr {ceil($length / 3.78 - 1e-6) * 3.78}]
}

proc rows_down {length} {
  format %.2f [expr {floor($length / 3.78 + 1e-6) * 3.78}]
}

proc sites_up {length} {
  format %.2f [expr {ceil($length / 0.48 - 1e-6) * 0.48}]
}

proc sites_down {length} {
  format %.2f [expr {floor($length / 0.48 + 1e-6) * 0.48}]
}

# Each place is written to outline.tcl, which later stages and the checks
# read as settings.
proc write_outline {names} {
  global level_dir
  set file [open $level_dir/outline.tcl w]
  puts $file "# Outline derived by the floorplan stage"
  foreach name $names {
    upvar #0 $name value
    puts $file [list set $name $value]
  }
  close $file
}
