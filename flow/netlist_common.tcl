# ============================================================================
# netlist_common.tcl          Net tracing and edits in the database
# ============================================================================

# ---------------------------------------------------------------- tracing
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The instance that drives a net, behind any buffers that placement added
proc net_source {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
}

# ---------------------------------------------------------------- edits
proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A net left without loads loses its buffer or tie driver, and that
# driver's inputs in turn.
proc remove_dead {net} {
  if {[llength [$net getBTerms]]} return
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver eq ""} return
  set inst [$driver getInst]
  if {![regexp {^sg13g2_(buf|tielo|tiehi)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead $input
  }
}

proc new_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

# ---------------------------------------------------------------- clock pads
# The late rising arrival at a pin, by name
proc rise_arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}

# A buffer in front of one clock pin, and its removal
proc pad_pin {iterm cell name} {
  set box [$iterm getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -buffer_cell $cell -load_pins [list [pin_name $iterm]] -location [list $x $y] \
    -buffer_name $name -net_name $name
}

proc unpad_pin {iterm} {
  set pad [[net_driver [$iterm getNet]] getInst]
  set pad_net [$iterm getNet]
  set tree_net [[$pad findITerm A] getNet]
  $iterm disconnect
  $iterm connect $tree_net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}
