# ============================================================================
# scan_stitch.tcl             Scan chains stitched by location
# ============================================================================

# ---------------------------------------------------------------- clocks
# The port and the edge that clock a pin, traced back through buffers,
# inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match "sg13g2_slgcp_*" $master] || [string match "sg13g2_lgcp_*" $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match "sg13g2_buf_*" $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match "sg13g2_inv_*" $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
}

# ---------------------------------------------------------------- units
# A synchronizer's first stage stays next to its second stage, so that its
# output reaches no flop but that one, and no chain ends on it.
proc scan_units {flops} {
  set block [ord::get_db_block]
  set firsts {}
  set seconds {}
  foreach flop $flops {
    set name [$flop getName]
    if {![string match "*.stage1*" $name]} continue
    set twin [$block findInst [string map {.stage1 .stage2} $name]]
    if {$twin eq "NULL"} {
      error "synchronizer stage $name has no second stage"
    }
    if {[net_source [[$twin findITerm D] getNet]] ne $flop} {
      error "synchronizer stage $name does not feed [$twin getName]"
    }
    dict set firsts $name $twin
    dict set seconds [$twin getName] 1
  }
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $seconds $name]} continue
    if {[dict exists $firsts $name]} {
      lappend units [list $flop [dict get $firsts $name]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc unit_length {units} {
  set length 0
  foreach unit $units {
    incr length [llength $unit]
  }
  return $length
}

# Each flop's distance from the edge with the scan ports and its place
# along that edge, in database units
proc edge_coordinates {inst edge} {
  lassign [$inst getLocation] x y
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    top    { list [expr {[$die yMax] - $y}] $x }
    bottom { list $y $x }
    left   { list $x $y }
    right  { list [expr {[$die xMax] - $x}] $y }
  }
}

# A chain leaves the port edge along one half of its strip and comes back
# along the other, so that both its ends lie near the ports. Each half is
# taken in rows of the given depth, run to and fro along the edge.
proc chain_order {units edge row} {
  set row [ord::microns_to_dbu $row]
  set keyed {}
  foreach unit $units {
    lappend keyed [list {*}[edge_coordinates [lindex $unit 0] $edge] $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr {[llength $keyed] / 2}]
  set order {}
  foreach part [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] direction {1 -1} {
    set rows {}
    foreach entry $part {
      lassign $entry depth along unit
      set band [expr {$direction * int($depth / $row)}]
      lappend rows [list $band [expr {$band % 2 ? -$along : $along}] $unit]
    }
    set rows [lsort -integer -index 1 $rows]
    foreach entry [lsort -integer -index 0 $rows] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

# A chain must not end on a synchronizer stage or on a register that a
# crossing starts from, or scan_out would carry that crossing. The last
# unit that is a single register outside the given name patterns moves to
# the end of the order.
proc end_on_plain_register {order exclude} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set unit [lindex $order $index]
    if {[llength $unit] != 1} continue
    set name [[lindex $unit 0] getName]
    set plain 1
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set plain 0
      }
    }
    if {$plain} {
      return [concat [lreplace $order $index $index] [list $unit]]
    }
  }
  error "no register may end the chain"
}

# ---------------------------------------------------------------- stitching
# Chains of the level: flops split by location into as many strips as
# chains, each strip running away from the edge with the scan ports, and
# each chain one clock domain after another, with a lockup latch at each
# change. Returns each chain's length.
proc stitch_scan_chains {ports edge row {main_clock clk} {end_exclude {*.stage1* *.stage2*}}} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set latch_master [$db findMaster sg13g2_dllrq_1]
  set tie_master   [$db findMaster sg13g2_tiehi]

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      lappend flops $inst
    }
  }
  set keyed [lmap unit [scan_units $flops] {
    list [lindex [edge_coordinates [lindex $unit 0] $edge] 1] $unit
  }]
  set units [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  # Strips of equal length along the edge
  set total [unit_length $units]
  set chain_count [llength $ports]
  set strips {}
  set strip {}
  set done 0
  foreach unit $units {
    lappend strip $unit
    incr done [llength $unit]
    if {$done >= $total * ([llength $strips] + 1) / double($chain_count) && [llength $strips] < $chain_count - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  set lengths {}
  set lockups 0
  foreach port $ports strip $strips {
    # Falling-edge flops go first, so that each flop still shifts once a
    # cycle, and the rising-edge flops of their clock follow them. The other
    # clocks come after in order of their names, and the main clock's
    # rising edge last, so that scan_out shows a register of that clock.
    set domains {}
    set falling {}
    foreach unit $strip {
      set key [clock_source [[lindex $unit 0] findITerm CLK]]
      dict lappend domains $key $unit
      if {[lindex $key 1] eq "fall"} {
        lappend falling [lindex $key 0]
      }
    }
    set keys [lsort -command [list apply {{falling main a b} {
      set rank_a [expr {[lindex $a 0] in $falling ? 0 : ($a eq [list $main rise] ? 2 : 1)}]
      set rank_b [expr {[lindex $b 0] in $falling ? 0 : ($b eq [list $main rise] ? 2 : 1)}]
      if {$rank_a != $rank_b} {
        return [expr {$rank_a - $rank_b}]
      }
      if {[lindex $a 0] ne [lindex $b 0]} {
        return [string compare [lindex $a 0] [lindex $b 0]]
      }
      expr {[lindex $a 1] eq [lindex $b 1] ? 0 : ([lindex $a 1] eq "fall" ? -1 : 1)}
    }} $falling $main_clock] [dict keys $domains]]
    if {[lindex $keys end] ne [list $main_clock rise]} {
      error "chain $port has no flop on the rising edge of $main_clock"
    }

    set scan_in  [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan ports for chain $port"
    }
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net "scan_in\[$port\]"]
      $scan_in connect $previous_net
    }
    set previous_flop ""
    set previous_key ""
    set length 0
    set falling_flops 0
    foreach key $keys {
      set clock_port [lindex $key 0]
      set order [chain_order [dict get $domains $key] $edge $row]
      if {$key eq [lindex $keys end]} {
        set order [end_on_plain_register $order $end_exclude]
      }
      # A flop on a falling edge already hands its bit on half a cycle
      # ahead of any rising edge, so only a rising edge needs a latch.
      if {$previous_flop ne "" && $clock_port ne [lindex $previous_key 0]
          && [lindex $previous_key 1] eq "rise"} {
        # Lockup latch, open while the launching clock is low
        set name "scan_lockup_${port}_$lockups"
        set latch [odb::dbInst_create $block $latch_master $name]
        set tie   [odb::dbInst_create $block $tie_master "${name}_tie"]
        set next  [lindex [dict get $domains $key] 0 0]
        foreach cell [list $latch $tie] {
          $cell setLocation {*}[$next getLocation]
          $cell setPlacementStatus PLACED
        }
        set tie_net [new_net "${name}_high"]
        connect_pin $tie L_HI $tie_net
        connect_pin $latch RESET_B $tie_net
        connect_pin $latch D $previous_net
        connect_pin $latch GATE_N [[$previous_flop findITerm CLK] getNet]
        set previous_net [new_net "${name}_q"]
        connect_pin $latch Q $previous_net
        incr lockups
      }
      foreach unit $order {
        foreach flop $unit {
          connect_pin $flop SCD $previous_net
          set previous_net [[$flop findITerm Q] getNet]
          set previous_flop $flop
          incr length
          if {[lindex $key 1] eq "fall"} {
            incr falling_flops
          }
        }
      }
      set previous_key $key
    }

    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
      $scan_out disconnect
      remove_dead $old_net
    }
    $scan_out connect $previous_net
    lappend lengths $length
    # The falling-edge flops at the head of a chain each take their bit half
    # a cycle before the first rising edge, so the chain shifts in as many
    # cycles as it has rising-edge flops.
    puts "scan chain $port: $length flops, $falling_flops on a falling edge,\
      [expr {$length - $falling_flops}] shift cycles, last [$previous_flop getName]"
  }
  puts "scan chains: [llength $ports], lockup latches: $lockups"
  return $lengths
}
