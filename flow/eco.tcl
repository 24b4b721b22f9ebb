# ============================================================================
# eco.tcl                     Timing and limit repair on the routed layout
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/grid_common.tcl
source flow/netlist_common.tcl
source flow/route_common.tcl
source flow/scan_stitch.tcl
load_design 8_route $level_dir/reports/9_eco.spef
set_propagated_clock [all_clocks]
if {$level eq "frydek_stm"} {
  source $::env(SLICE_DIR)/stm_slice_clock.tcl
}

# ---------------------------------------------------------------- state
# With eco_setup_func_mode set, setup is judged and repaired with test_mode
# and scan_en held at 0, as sign-off's func mode times it, and hold with
# both free, so that shift paths keep their hold repair.
proc func_mode {on} {
  global eco_setup_func_mode
  if {![info exists eco_setup_func_mode] || !$eco_setup_func_mode} return
  foreach port {test_mode scan_en} {
    if {$on} {
      set_case_analysis 0 [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}

proc layout_faults {} {
  func_mode 1
  set setup [sta::worst_slack -max]
  func_mode 0
  list $setup [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
}

# A round counts as better when it leaves fewer slew, load and fanout
# faults, or as many and less slack missed in setup and hold together, or
# as many and as little missed with more setup slack. A round that mends
# setup and limits is kept though its hold repair is left a few ps short,
# since the next round repairs hold again.
proc round_better {faults best} {
  lassign $faults setup hold slews loads fanouts
  lassign $best best_setup best_hold best_slews best_loads best_fanouts
  set limits [expr {$slews + $loads + $fanouts}]
  set best_limits [expr {$best_slews + $best_loads + $best_fanouts}]
  if {$limits != $best_limits} {
    return [expr {$limits < $best_limits}]
  }
  set missed [expr {max(0.0, -$setup) + max(0.0, -$hold)}]
  set best_missed [expr {max(0.0, -$best_setup) + max(0.0, -$best_hold)}]
  if {abs($missed - $best_missed) > 1e-4} {
    return [expr {$missed < $best_missed}]
  }
  expr {$setup > $best_setup}
}

proc round_acceptable {faults best} {
  lassign $faults setup hold slews loads fanouts
  lassign $best best_setup best_hold best_slews best_loads best_fanouts
  expr {$setup >= 0 && $hold >= 0
        && $slews + $loads + $fanouts <= $best_slews + $best_loads + $best_fanouts}
}

proc needs_repair {faults} {
  global hold_margin setup_margin
  lassign $faults setup hold slews loads fanouts
  expr {$setup < $setup_margin || $hold < $hold_margin || $slews + $loads + $fanouts > 0}
}

# Each instance's master and place, to find what a round changed
proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $places
}

# ---------------------------------------------------------------- late clock branches
# Behind some clock gates the tree builder drives long wires from single
# buffers, which its estimate prices low: once extracted such a stage takes
# up to 0.8 ns and its flops arrive 0.6 ns after the mean. Each buffer on
# the clock path of a flop that arrives more than clock_late_limit after
# the mean, and that takes more than clock_stage_limit itself, becomes the
# strongest clock buffer. The first round then routes its nets again.
set clock_late_limit  0.3
set clock_stage_limit 0.35
set clock_strong      sg13g2_buf_16

proc flop_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
      set iterm [$inst findITerm CLK]
      if {[$iterm getNet] eq "NULL"} continue
      dict set arrivals [$inst getName] \
        [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    }
  }
  return $arrivals
}

proc upsize_late_clock_buffers {} {
  global clock_late_limit clock_stage_limit clock_strong cts_buffers
  set block [ord::get_db_block]
  set arrivals [flop_clock_arrivals]
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set chosen {}
  dict for {name arrival} $arrivals {
    if {$arrival <= $mean + $clock_late_limit} continue
    set iterm [[$block findInst $name] findITerm CLK]
    # Up the tree to the first cell that is not a tree buffer
    while 1 {
      set driver ""
      foreach candidate [[$iterm getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver $candidate
        }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {$master ni $cts_buffers} break
      set input [$inst findITerm A]
      set stage [expr {[get_property [get_pins [pin_name $driver]] arrival_max_rise]
                       - [get_property [get_pins [pin_name $input]] arrival_max_rise]}]
      if {$stage > $clock_stage_limit && $master ne $clock_strong} {
        dict set chosen [$inst getName] $master
      }
      set iterm $input
    }
  }
  set strong [[ord::get_db] findMaster $clock_strong]
  foreach name [dict keys $chosen] {
    [$block findInst $name] swapMaster $strong
  }
  puts [format "late clock branches: mean flop arrival %.3f ns, %d buffers made %s" \
    $mean [dict size $chosen] $clock_strong]
  return [dict size $chosen]
}

# ---------------------------------------------------------------- routed clock alignment
# The tree stage balanced the top's flops against the slices' mean flop
# arrival and set each SRAM's lead on estimated wires. Routing and the
# repair rounds move the top's own tree against the slices' pins, so every
# round measures the extracted layout again: each slice's flops are brought
# to slice_clock_offset from the top's flop mean, and each SRAM's clock
# pin into its lead range, by pads in front of the slice's clock pin or the
# SRAM's clock gate, or by taking such pads out.
proc top_flop_mean {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"
        && [clock_source [$inst findITerm CLK]] eq {clk rise}} {
      lappend arrivals [rise_arrival [pin_name [$inst findITerm CLK]]]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# A pad that an earlier round inserted is known to the repair commands, so
# it leaves through them and not by a plain delete.
proc remove_pad {iterm} {
  set pad [[net_driver [$iterm getNet]] getInst]
  set pad_name [$pad getName]
  remove_buffers $pad_name
  if {[[[net_driver [$iterm getNet]] getInst] getName] eq $pad_name} {
    error "pad $pad_name in front of [pin_name $iterm] was not removed"
  }
}

# Pads in front of one pin, or pads of that name taken out, while each
# step brings the miss nearer to zero
proc trim_toward {iterm cell name miss_script limit} {
  set steps 0
  while {abs($steps) < $limit} {
    set miss [uplevel #0 [list apply $miss_script $iterm]]
    if {abs($miss) < 0.03} break
    if {$miss < 0} {
      pad_pin $iterm $cell $name
      set trimmed [uplevel #0 [list apply $miss_script $iterm]]
      if {abs($trimmed) >= abs($miss)} {
        remove_pad $iterm
        break
      }
      incr steps
    } else {
      set driver [[net_driver [$iterm getNet]] getInst]
      if {![regexp "^${name}\\d+\$" [$driver getName]]} break
      set master [[$driver getMaster] getName]
      remove_pad $iterm
      set trimmed [uplevel #0 [list apply $miss_script $iterm]]
      if {abs($trimmed) >= abs($miss)} {
        pad_pin $iterm $master $name
        break
      }
      incr steps -1
    }
  }
  return $steps
}

proc align_routed_clocks {} {
  global level slice_names slice_flop_latency slice_clock_bias slice_clock_offset slice_clock_pad \
    macro_clock_pad macro_clock_lead_range sram_masters routed_flop_mean
  if {$level ne "frydek_stm"} {
    return 0
  }
  set block [ord::get_db_block]
  set routed_flop_mean [top_flop_mean]
  set ::routed_macro_lead [expr {([lindex $macro_clock_lead_range 0] + [lindex $macro_clock_lead_range 1]) / 2}]
  set count 0
  foreach name $slice_names {
    set pin [[$block findInst $name] findITerm clk]
    set steps [trim_toward $pin $slice_clock_pad slice_clock_pad \
      {{iterm} { expr {[rise_arrival [pin_name $iterm]] + $::slice_flop_latency + $::slice_clock_bias
                      - $::routed_flop_mean - $::slice_clock_offset} }} 12]
    incr count [expr {abs($steps)}]
    puts [format "routed clocks: %s flops %.3f ns from the top's mean, %+d pads" $name \
      [expr {[rise_arrival [pin_name $pin]] + $slice_flop_latency + $slice_clock_bias - $routed_flop_mean}] $steps]
  }
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $sram_masters} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set macro_pin [$inst findITerm A_CLK]
    set gate_pin [[[net_driver [$macro_pin getNet]] getInst] findITerm CLK]
    set ::routed_macro_pin $macro_pin
    set steps [trim_toward $gate_pin $macro_clock_pad macro_clock_pad \
      {{iterm} { expr {[rise_arrival [pin_name $::routed_macro_pin]] - $::routed_flop_mean + $::routed_macro_lead} }} 4]
    incr count [expr {abs($steps)}]
    puts [format "routed clocks: %s leads the top's flops by %.3f ns, %+d pads" [$inst getName] \
      [expr {$routed_flop_mean - [rise_arrival [pin_name $macro_pin]]}] $steps]
  }
  return $count
}

# ---------------------------------------------------------------- rounds
# A round repairs on extracted wires, legalizes, and routes again only the
# nets whose cells were added, resized or moved. The others keep their
# wires.
set faults [layout_faults]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d slew, %d load, %d fanout faults" {*}$faults]
save_stage 9_eco
set best $faults
set best_round 0
set before_clock [instance_places]
set clock_fixes [upsize_late_clock_buffers]
set rounds 0
while {($clock_fixes > 0 || [needs_repair $faults]) && $rounds < $eco_rounds} {
  incr rounds
  set before [expr {$rounds == 1 ? $before_clock : [instance_places]}]
  set clock_fixes 0
  remove_fillers
  global_route -start_incremental
  incr clock_fixes [align_routed_clocks]
  func_mode 1
  if {![info exists eco_setup_rounds] || $rounds <= $eco_setup_rounds} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  } else {
    repair_design -slew_margin $eco_late_slew_margin -cap_margin $eco_late_slew_margin
    repair_timing -setup -setup_margin 0 -repair_tns 0
  }
  func_mode 0
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement

  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq
        [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $rounds: [dict size $touched] nets to route again"
  global_route -end_incremental

  set_routing_layers -signal [join $signal_layers -] -clock $clock_layers
  if {[route_until_clean $level_dir/reports/eco_drc_$rounds.rpt] > 0} {
    puts "eco round $rounds left router markers; round $best_round is kept"
    break
  }
  filler_placement $fill_cells
  connect_supplies
  extract_for_timing $level_dir/reports/9_eco.spef
  set faults [layout_faults]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew, %d load, %d fanout faults" \
    $rounds {*}$faults]

  # Rerouting can undo a round's gains where the wires are crowded. The
  # best layout so far is kept, and the rounds stop at one that is worse.
  # A round that moved clock pins is kept while it misses no setup or hold
  # and adds no limit fault, since it trades slack for the clock's balance.
  if {![round_better $faults $best] && !($clock_fixes > 0 && [round_acceptable $faults $best])} {
    puts "eco round $rounds is no better than round $best_round, which is kept"
    break
  }
  save_stage 9_eco
  set best $faults
  set best_round $rounds
}
if {$rounds == 0} {
  puts "no repair needed on the routed layout"
}
