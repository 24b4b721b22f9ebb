# ============================================================================
# check_floorplan.tcl         Floorplan and scan targets of a placed level
# ============================================================================

source scripts/utilization.tcl

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

proc microns {value} {
  ord::dbu_to_microns $value
}

proc find_block_inst {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$name*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ---------------------------------------------------------------- utilization
# Placement repair adds buffers and sizes to the starting figure.
if {$level eq "stm_slice"} {
  set low  [expr {$start_utilization - 0.05}]
  set high [expr {$start_utilization + 0.10}]
  if {$utilization < $low || $utilization > $high} {
    fail [format "utilization %.3f lies outside %.2f to %.2f" $utilization $low $high]
  }
}

# ---------------------------------------------------------------- macros
set places $macro_locations
if {$level eq "frydek_stm"} {
  set places [concat $slice_locations $macro_locations]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $places] / 4} {
  fail "$macro_count macros placed, [expr {[llength $places] / 4}] planned"
}
foreach {name orient x y} $places {
  set found [find_block_inst $name]
  if {[llength $found] != 1} {
    fail "macro $name matches [llength $found] instances"
    continue
  }
  set inst [lindex $found 0]
  if {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], planned $orient"
  }
  set box [$inst getBBox]
  if {abs([microns [$box xMin]] - $x) > 0.005 || abs([microns [$box yMin]] - $y) > 0.005} {
    fail [format "%s lies at %.3f %.3f, planned %.3f %.3f" $name \
      [microns [$box xMin]] [microns [$box yMin]] $x $y]
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
}

# The buffers face each other across the planned channel.
if {$level eq "stm_slice"} {
  set found [concat [find_block_inst u_buf0] [find_block_inst u_buf1]]
  if {[llength $found] == 2} {
    lassign $found lower upper
    set channel [expr {[microns [[$upper getBBox] yMin]] - [microns [[$lower getBBox] yMax]]}]
    if {abs($channel - $buffer_channel) > 0.005} {
      fail [format "buffer channel is %.3f um, planned %.3f" $channel $buffer_channel]
    }
  }
}

# Every macro lies inside the core, and no two macros or their halos meet.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] reaches outside the core"
  }
}
lassign $macro_halo halo_x halo_y
set halo_dx [ord::microns_to_dbu $halo_x]
set halo_dy [ord::microns_to_dbu $halo_y]
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] - $halo_dx < [$b xMax] && [$b xMin] < [$a xMax] + $halo_dx
        && [$a yMin] - $halo_dy < [$b yMax] && [$b yMin] < [$a yMax] + $halo_dy} {
      fail "[$first getName] and [$second getName] meet within their halos"
    }
  }
}

# ---------------------------------------------------------------- halos
# No cell may touch a macro or its halo.
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] \
    [expr {[microns [$box xMin]] - $halo_x}] [expr {[microns [$box yMin]] - $halo_y}] \
    [expr {[microns [$box xMax]] + $halo_x}] [expr {[microns [$box yMax]] + $halo_y}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set x1 [microns [$box xMin]]
  set y1 [microns [$box yMin]]
  set x2 [microns [$box xMax]]
  set y2 [microns [$box yMax]]
  foreach keep_out $keep_outs {
    lassign $keep_out name kx1 ky1 kx2 ky2
    if {$x1 < $kx2 && $x2 > $kx1 && $y1 < $ky2 && $y2 > $ky1} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in halos"
}

# ---------------------------------------------------------------- pins
set die [$block getDieArea]
proc pin_box {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return $box
    }
  }
  return ""
}
proc pin_edge {box die} {
  if {[$box yMax] == [$die yMax]} { return top }
  if {[$box yMin] == [$die yMin]} { return bottom }
  if {[$box xMin] == [$die xMin]} { return left }
  if {[$box xMax] == [$die xMax]} { return right }
  return inside
}

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    fail "pin $name is not placed"
    continue
  }
  set edge [pin_edge $box $die]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal2 Metal3 Metal4}} {
    fail "pin $name is on $layer"
  }
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$level eq "stm_slice"} {
    if {$edge ne $pin_edge} {
      fail "pin $name is on the $edge edge"
    }
    if {$name eq "clk" && abs($x - $clock_pin_x) > 1.0} {
      fail "clk lies at x $x, planned $clock_pin_x"
    }
  } else {
    lassign $corridor corridor_x1 corridor_x2
    lassign $west_pins west_y1 west_y2
    set north [string match {clk} $name]
    foreach pattern {rst_n s_axis_* m_axis_*} {
      if {[string match $pattern $name]} {
        set north 1
      }
    }
    if {$north && ($edge ne "top" || $x < $corridor_x1 || $x > $corridor_x2)} {
      fail "pin $name lies outside the stream corridor"
    }
    if {!$north && ($edge ne "left" || $y < $west_y1 || $y > $west_y2)} {
      fail "pin $name lies outside the west edge's range"
    }
  }
}
if {$signal_pins == 0} {
  fail "no signal pins"
}

# ---------------------------------------------------------------- layers
# Signals stay on Metal1 to Metal5, and TopMetal1 carries supplies alone.
# TopMetal2 belongs to the chip.
set signal_top [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [expr {[$box isVia] ? "" : [$box getTechLayer]}]
      if {$layer eq ""} continue
      if {[$layer getName] eq "TopMetal2"} {
        fail "[$net getName] has a TopMetal2 shape"
        break
      }
      if {!$supply && [$layer getRoutingLevel] > $signal_top} {
        fail "signal [$net getName] has a shape on [$layer getName]"
        break
      }
    }
  }
}
set supply_top [expr {$level eq "stm_slice" ? "Metal5" : "TopMetal1"}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no $net_name net"
    continue
  }
  set layers {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {![dict exists $layers $supply_top]} {
    fail "$net_name has no $supply_top straps"
  }
  foreach layer {Metal1 Metal4 Metal5} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no $layer shapes"
    }
  }
}
if {[lindex $signal_layers 1] ne "Metal5"} {
  fail "signal routing ends on [lindex $signal_layers 1], not Metal5"
}

# ---------------------------------------------------------------- supply sites
# Each of the chip's via array sites lies over TopMetal1 of its own net
# alone, and that net covers it whole.
if {$level eq "frydek_stm"} {
  set top1 [[ord::get_db_tech] findLayer TopMetal1]
  set die_x [microns [$die xMax]]
  set die_y [microns [$die yMax]]
  lassign $tap_size tap_width tap_height
  for {set k 0} {$k < $tap_count} {incr k} {
    set own [expr {$k % 2 ? "VSS" : "VDD"}]
    set centre_x [expr {($k + 0.5) * $die_x / $tap_count}]
    set x1 [ord::microns_to_dbu [expr {$centre_x - $tap_width / 2.0}]]
    set x2 [ord::microns_to_dbu [expr {$centre_x + $tap_width / 2.0}]]
    set y1 [ord::microns_to_dbu [expr {$die_y / 2.0 - $tap_height / 2.0}]]
    set y2 [ord::microns_to_dbu [expr {$die_y / 2.0 + $tap_height / 2.0}]]
    set covered 0
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $top1} continue
          if {[$box xMax] <= $x1 || [$box xMin] >= $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
          if {$net_name ne $own} {
            fail "site $k ($own) lies over TopMetal1 of $net_name"
          } elseif {[$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
            set covered 1
          }
        }
      }
    }
    if {!$covered} {
      fail "site $k ($own) is not covered by one TopMetal1 plate of its net"
    }
  }
}

# ---------------------------------------------------------------- scan
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "sg13g2_dfrbp*" $master]} {
    fail "[$inst getName] is a plain flop ($master)"
  }
  if {$master eq "sg13g2_sdfrbpq_1"} {
    incr scan_flops
    foreach pin {SCE SCD} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        fail "[$inst getName] has $pin open"
      }
    }
  }
}
if {$scan_flops == 0} {
  fail "no scan flops"
}
puts "scan flops: $scan_flops"

# ---------------------------------------------------------------- verdict
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
