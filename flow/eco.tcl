# ============================================================================
# eco.tcl                     Timing and limit repair on the routed layout
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/grid_common.tcl
load_design 8_route
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- state
proc layout_faults {} {
  list [sta::worst_slack -max] [sta::worst_slack -min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]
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

# ---------------------------------------------------------------- rounds
# A round repairs on extracted wires, legalizes, and routes again only the
# nets whose cells were added, resized or moved. The others keep their
# wires.
extract_for_timing $level_dir/reports/9_eco.spef
set faults [layout_faults]
puts [format "routed: setup %.3f ns, hold %.3f ns, %d slew, %d load, %d fanout faults" {*}$faults]
set rounds 0
while {[needs_repair $faults] && $rounds < $eco_rounds} {
  incr rounds
  set before [instance_places]
  remove_fillers
  global_route -start_incremental
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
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

  set_routing_layers -signal [join $signal_layers -]
  detailed_route -output_drc $level_dir/reports/eco_drc_$rounds.rpt -verbose 1
  filler_placement $fill_cells
  connect_supplies
  extract_for_timing $level_dir/reports/9_eco.spef
  set faults [layout_faults]
  puts [format "eco round %d: setup %.3f ns, hold %.3f ns, %d slew, %d load, %d fanout faults" \
    $rounds {*}$faults]
}
if {$rounds == 0} {
  puts "no repair needed on the routed layout"
}

save_stage 9_eco
