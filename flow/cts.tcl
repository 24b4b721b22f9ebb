# ============================================================================
# cts.tcl                     Clock tree, early macro clocks, timing repair
# ============================================================================

source flow/load.tcl
source flow/floorplan_common.tcl
source flow/netlist_common.tcl
source flow/scan_stitch.tcl
load_design 5_place
set reports $level_dir/reports
file mkdir $reports
estimate_parasitics -placement

# ---------------------------------------------------------------- tree
# The leaves drive eight sinks at most, the fanout limit of the kit's
# Liberty. CTS_ARGS adds the tool's own bounds on skew and slew.
set tree_options {}
if {[info exists ::env(CTS_ARGS)]} {
  set tree_options $::env(CTS_ARGS)
}
if {[info exists cts_cluster_diameter]} {
  lappend tree_options -sink_clustering_max_diameter $cts_cluster_diameter
}
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size {*}$tree_options
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- small trees
# The tree builder can leave a clock of a few registers on its port net
# alone. Such a clock gets one buffer, so that every register is clocked
# through a tree.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_name $source]
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match "sg13g2_buf_*" [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct == 0} continue
    if {$direct > $cts_cluster_size} {
      error "$port drives $direct pins without a tree"
    }
    insert_buffer -net $port -buffer_cell [lindex $cts_buffers 0] -buffer_name ${port}_tree \
      -net_name ${port}_tree
    puts "$port: one buffer for $direct pins"
  }
}
estimate_parasitics -placement

# ---------------------------------------------------------------- early macro clocks
# Each SRAM's clock gate moves to the net of the clk tree, near the gate and
# with room under the fanout limit, whose arrival puts the macro's clock pin
# closest to the set lead over the mean flop arrival. The lead gives the
# macro read more time and lowers the hold requirement of its inputs.

# Nets of the clk tree ahead of any gate, with their drivers
proc tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} continue
      set output [$inst findITerm X]
      set next [$output getNet]
      if {$next eq "NULL"} continue
      lappend found [$next getName] [pin_name $output]
      lappend queue $next
    }
  }
  return $found
}

# Nets that a gate leaves lose their buffers at the end, once no gate can
# come back to them.
proc move_gate {gate_pin net} {
  global left_nets
  lappend left_nets [[$gate_pin getNet] getName]
  $gate_pin disconnect
  $gate_pin connect $net
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {iterm_a iterm_b} {
  lassign [[$iterm_a getInst] getLocation] xa ya
  lassign [[$iterm_b getInst] getLocation] xb yb
  ord::dbu_to_microns [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Flops on the rising edge of clk
proc flop_mean_arrival {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"
        && [clock_source [$inst findITerm CLK]] eq {clk rise}} {
      lappend arrivals [rise_arrival [pin_name [$inst findITerm CLK]]]
    }
  }
  list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]
}

set block [ord::get_db_block]
lassign [flop_mean_arrival] flop_mean earliest latest
puts [format "flop clock arrival %.3f to %.3f ns, mean %.3f ns" $earliest $latest $flop_mean]

set macro_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set macro_pin [$inst findITerm A_CLK]
  set gate [[net_driver [$macro_pin getNet]] getInst]
  if {![string match "sg13g2_slgcp_*" [[$gate getMaster] getName]]} {
    error "[$inst getName] is clocked by [[$gate getMaster] getName], not a clock gate"
  }
  lappend macro_gates $macro_pin [$gate findITerm CLK]
}

# A lead that is too small costs more than one too large, which buffers
# in front of the gate can take back.
proc lead_cost {miss} {
  expr {$miss > 0.0 ? 3.0 * $miss : -$miss}
}

# The nets whose drivers promise the wanted arrival are tried in turn on
# the timer, because the wire to a far net weighs more than its length
# alone tells.
proc lead_miss {macro_pin} {
  global flop_mean macro_clock_lead
  expr {[rise_arrival [pin_name $macro_pin]] - $flop_mean + $macro_clock_lead}
}

set wire_delay 0.0005
set trials     4
set best_nets  {}
set left_nets  {}
set candidates [tree_nets clk]
foreach {macro_pin gate_pin} $macro_gates {
  set miss [lead_miss $macro_pin]
  set gate_name [[$gate_pin getInst] getName]
  puts [format "%s on %s: %.3f ns later than the lead asks" [[$macro_pin getInst] getName] \
    [[$gate_pin getNet] getName] $miss]
  if {![dict exists $best_nets $gate_name] || [lead_cost $miss] < [lead_cost [lindex [dict get $best_nets $gate_name] 1]]} {
    dict set best_nets $gate_name [list [[$gate_pin getNet] getName] $miss]
  }
  if {abs($miss) < 0.03} continue
  set wanted [expr {[rise_arrival [pin_name $gate_pin]] - $miss}]
  set ranked {}
  foreach {net_name driver} $candidates {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || $net eq [$gate_pin getNet] || [sink_count $net] >= $cts_cluster_size} continue
    set reach [distance [$block findITerm $driver] $gate_pin]
    if {$reach > $macro_clock_reach} continue
    lappend ranked [list [lead_cost [expr {[rise_arrival $driver] + $reach * $wire_delay - $wanted}]] \
      $net_name]
  }
  if {![llength $ranked]} {
    puts "no clock net within reach of $gate_name"
    continue
  }
  set home [[$gate_pin getNet] getName]
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$trials - 1}]] {
    move_gate $gate_pin [$block findNet [lindex $entry 1]]
    estimate_parasitics -placement
    set tried [lead_miss $macro_pin]
    if {[lead_cost $tried] < [lead_cost [lindex [dict get $best_nets $gate_name] 1]]} {
      dict set best_nets $gate_name [list [lindex $entry 1] $tried]
    }
  }
  move_gate $gate_pin [$block findNet $home]
  estimate_parasitics -placement
}

# Each gate ends on the net that came nearest the lead, where that net
# still has room under the fanout limit.
foreach {macro_pin gate_pin} $macro_gates {
  set net [$block findNet [lindex [dict get $best_nets [[$gate_pin getInst] getName]] 0]]
  if {$net ne "NULL" && $net ne [$gate_pin getNet] && [sink_count $net] < $cts_cluster_size} {
    move_gate $gate_pin $net
  }
}
foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_dead $net
  }
}
estimate_parasitics -placement

# A gate whose net leads by too much gets buffers in front of its clock
# pin, one at a time, while each brings the lead nearer to the setting.
foreach {macro_pin gate_pin} $macro_gates {
  set gate [$gate_pin getInst]
  for {set pads 0} {$pads < 4} {incr pads} {
    set miss [expr {[rise_arrival [pin_name $macro_pin]] - $flop_mean + $macro_clock_lead}]
    if {$miss > -0.05} break
    pad_pin $gate_pin $macro_clock_pad macro_clock_pad
    estimate_parasitics -placement
    set padded [expr {[rise_arrival [pin_name $macro_pin]] - $flop_mean + $macro_clock_lead}]
    if {abs($padded) >= abs($miss)} {
      unpad_pin $gate_pin
      estimate_parasitics -placement
      break
    }
  }
}
foreach {macro_pin gate_pin} $macro_gates {
  puts [format "%s clock on %s leads the flops by %.3f ns" [[$macro_pin getInst] getName] \
    [[$gate_pin getNet] getName] [expr {$flop_mean - [rise_arrival [pin_name $macro_pin]]}]]
}

# ---------------------------------------------------------------- slice clocks
# The tree builder balances the top's flops against the latest flop in a
# slice, as its timing view gives it. Each slice's clock pin gets buffers,
# one at a time, until its flops' mean arrival meets the top's flops.
if {$level eq "frydek_stm"} {
  source $::env(SLICE_DIR)/stm_slice_clock.tcl
  lassign [flop_mean_arrival] flop_mean
  foreach name $slice_names {
    set pin [[$block findInst $name] findITerm clk]
    for {set pads 0} {$pads < 12} {incr pads} {
      set lag [expr {$flop_mean - [rise_arrival [pin_name $pin]] - $slice_flop_latency}]
      if {$lag < 0.03} break
      pad_pin $pin $slice_clock_pad slice_clock_pad
      estimate_parasitics -placement
      set padded [expr {$flop_mean - [rise_arrival [pin_name $pin]] - $slice_flop_latency}]
      if {abs($padded) >= abs($lag)} {
        unpad_pin $pin
        estimate_parasitics -placement
        break
      }
    }
    puts [format "%s flops %.3f ns from the top's mean, %d pads" $name \
      [expr {[rise_arrival [pin_name $pin]] + $slice_flop_latency - $flop_mean}] $pads]
  }
}

# ---------------------------------------------------------------- other clocks
# In shift one tester clock drives every clock port, so the small trees of
# the other clocks are delayed at their roots until their flops meet the
# mean arrival of the clk flops. Scan then crosses between them like any
# path within one clock.
proc port_mean_arrival {port} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"
        && [clock_source [$inst findITerm CLK]] eq [list $port rise]} {
      lappend arrivals [rise_arrival [pin_name [$inst findITerm CLK]]]
    }
  }
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

lassign [flop_mean_arrival] flop_mean
foreach clock [all_clocks] {
  set port [get_name [lindex [get_property $clock sources] 0]]
  if {$port eq "clk"} continue
  set root [[[ord::get_db_block] findBTerm $port] getNet]
  for {set pads 0} {$pads < $root_pad_limit} {incr pads} {
    set lag [expr {$flop_mean - [port_mean_arrival $port]}]
    if {$lag < 0.05} break
    insert_buffer -net [$root getName] -buffer_cell $root_pad -buffer_name ${port}_root_pad \
      -net_name ${port}_root_pad
    estimate_parasitics -placement
  }
  puts [format "%s flops %.3f ns from the clk flops' mean, %d root pads" $port \
    [expr {[port_mean_arrival $port] - $flop_mean}] $pads]
}

# ---------------------------------------------------------------- repair
# The port budgets count from the mean clock arrival once the tree stands,
# so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
save_stage 6_cts
