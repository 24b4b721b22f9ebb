# ============================================================================
# global_route.tcl            Global route, timing repair and antennas
# ============================================================================

set ::clock_tree_built 1
source flow/load.tcl
source flow/netlist_common.tcl
load_design 6_cts
set_propagated_clock [all_clocks]
set reports $level_dir/reports
file mkdir $reports

# ---------------------------------------------------------------- block antennas
# The slice's abstract has no antenna areas, so the top's wires into its
# inputs and from its outputs can break the rule unseen. A diode goes
# beside each slice input pin and beside each gate that a slice drives.
proc antenna_beside {net inst_name x y} {
  global antenna_cell
  set block [ord::get_db_block]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] $inst_name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

if {$level eq "frydek_stm"} {
  set block [ord::get_db_block]
  set diodes 0
  foreach slice_name $slice_names {
    foreach iterm [[$block findInst $slice_name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        antenna_beside $net "block_diode_$diodes" [$box xMin] [expr {[$box yMax] + 4000}]
        incr diodes
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
          antenna_beside $net "block_diode_$diodes" {*}[[$load getInst] getLocation]
          incr diodes
        }
      }
    }
  }
  puts "block diodes: $diodes"
  source flow/grid_common.tcl
  connect_supplies
  detailed_placement
}

# ---------------------------------------------------------------- global route
# On the crowded lower layers the nets between clock buffers took detours
# that spread the flops' clock arrivals from 0.2 ns after the tree to
# 0.85 ns once routed, so the nets of the tree keep to the upper layers.
set_routing_layers -signal [join $signal_layers -] -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# ---------------------------------------------------------------- repair
# The routes of the cells that repair adds or moves are updated at the end.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
if {![info exists global_route_hold_repair] || $global_route_hold_repair} {
  repair_timing -hold -hold_margin $hold_margin
}
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------- antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose
save_stage 7_global_route
