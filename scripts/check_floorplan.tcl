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

# ---------------------------------------------------------------- outline
# The block is twice as wide as it is high, within one site. The slices
# stand in one row on the core's south edge at one pitch, at most 40 um
# apart, and the top's macros lie north of them.
set die  [$block getDieArea]
set core [$block getCoreArea]
if {$level eq "frydek_stm"} {
  set die_x [microns [$die dx]]
  set die_y [microns [$die dy]]
  if {abs($die_x - 2.0 * $die_y) > 0.48} {
    fail [format "die is %.3f by %.3f um, not 2:1 within a site" $die_x $die_y]
  }

  set slice_boxes {}
  foreach name $slice_names {
    set found [find_block_inst $name]
    if {[llength $found] != 1} {
      fail "slice $name matches [llength $found] instances"
      continue
    }
    set box [[lindex $found 0] getBBox]
    lappend slice_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set slice_boxes [lsort -integer -index 0 $slice_boxes]
  set slice_top 0
  set pitches {}
  foreach box $slice_boxes {
    lassign $box x1 y1 x2 y2
    if {$y1 != [$core yMin]} {
      fail [format "a slice at x %.3f starts at y %.3f, not on the core's south edge" [microns $x1] [microns $y1]]
    }
    set slice_top [expr {max($slice_top, $y2)}]
  }
  foreach left [lrange $slice_boxes 0 end-1] right [lrange $slice_boxes 1 end] {
    set channel [microns [expr {[lindex $right 0] - [lindex $left 2]}]]
    if {$channel <= 0.0 || $channel > 40.0} {
      fail [format "channel of %.3f um between slices, planned above 0 and at most 40" $channel]
    }
    lappend pitches [expr {[lindex $right 0] - [lindex $left 0]}]
  }
  if {[llength [lsort -unique $pitches]] > 1} {
    fail "slices stand at unequal pitches: [lmap pitch $pitches {microns $pitch}]"
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "stm_slice"} continue
    if {[[$inst getBBox] yMin] < $slice_top} {
      fail "[$inst getName] reaches down into the slice row"
    }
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

# The slice's pins follow the settings' order from west to east.
if {$level eq "stm_slice"} {
  set ordered {}
  foreach pattern $pin_order {
    set matched {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend ordered {*}[lsort -dictionary $matched]
  }
  set previous ""
  set misplaced 0
  foreach name $ordered {
    set box [pin_box [$block findBTerm $name]]
    if {$box eq ""} continue
    set x [expr {[$box xMin] + [$box xMax]}]
    if {$previous ne "" && $x <= [lindex $previous 1]} {
      if {[incr misplaced] <= 5} {
        fail "pin $name lies west of [lindex $previous 0]"
      }
    }
    set previous [list $name $x]
  }
  if {$misplaced > 5} {
    fail "[expr {$misplaced - 5}] more pins out of order"
  }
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

# ---------------------------------------------------------------- slice crossings
# Every slice has the same TopMetal1 straps over it, at the same places
# from its own corner, so one slice analysis holds for every copy.
if {$level eq "frydek_stm"} {
  set top1 [[ord::get_db_tech] findLayer TopMetal1]
  set patterns {}
  foreach box $slice_boxes {
    lassign $box slice_x1 slice_y1 slice_x2 slice_y2
    set straps {}
    foreach net_name {VDD VSS} {
      foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [$wire getTechLayer] ne $top1 || [$wire getDY] <= [$wire getDX]} continue
          if {[$wire xMax] <= $slice_x1 || [$wire xMin] >= $slice_x2} continue
          lappend straps [list $net_name [expr {max([$wire xMin], $slice_x1) - $slice_x1}] \
            [expr {min([$wire xMax], $slice_x2) - $slice_x1}]]
        }
      }
    }
    lappend patterns [lsort -unique $straps]
  }
  if {[llength [lindex $patterns 0]] == 0} {
    fail "no TopMetal1 straps cross the slices"
  }
  for {set index 1} {$index < [llength $patterns]} {incr index} {
    if {[lindex $patterns $index] ne [lindex $patterns 0]} {
      fail "slice $index from the west sees other TopMetal1 straps than slice 0"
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
