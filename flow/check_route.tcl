# ============================================================================
# check_route.tcl             Router markers, unrouted nets and final slack
# ============================================================================

set ::clock_tree_built 1
set ::env(FLOW_CORNERS) "slow fast"
source flow/load.tcl
read_def $::env(CHECK_DEF)

# The final SPEF at each corner's capacitance scale, as sign-off reads it,
# and ahead of the constraints as in load_design
set spef [file rootname $::env(CHECK_DEF)].spef
foreach corner_name {slow fast} {
  set target [file rootname $::env(CHECK_DEF)]_check_$corner_name.spef
  scaled_spef $spef [dict get $corner_cap_scale $corner_name] $target
  read_spef -corner $corner_name $target
}
# The final layout is timed in the func mode, as sign-off times it, with
# test_mode and scan_en held at 0. Left free, as the layout stages leave
# them, they time rst_n through the synchronizers' test bypass against the
# func clock, which no mode of the block does.
set ::env(SDC_SCAN_FREE) 0
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]

set failures 0
proc fail {text} {
  global failures
  puts "FAIL: $text"
  incr failures
}

# ---------------------------------------------------------------- markers
# The router's own checker, run afresh on the final wires
set report [file rootname $::env(CHECK_DEF)].drc.rpt
drt::check_drc -output_file $report
set markers 0
if {![file exists $report]} {
  fail "the checker wrote no report"
} else {
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr markers
    }
  }
  close $channel
}
puts "router markers: $markers"
if {$markers > 0} {
  fail "$markers router markers, listed in $report"
}

# ---------------------------------------------------------------- wiring
# Every signal net with two or more pins carries wire.
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "unrouted nets: [llength $unrouted]"
if {[llength $unrouted]} {
  fail "[llength $unrouted] unrouted nets, such as [lrange $unrouted 0 4]"
}

# ---------------------------------------------------------------- slack
# Both corners on the extracted wires of the final layout. Negative slack
# fails unless the pending list carries the level's slack miss, either
# sign-off's (LEVEL:slack) or the project's own for this check
# (route:LEVEL:slack).
set slack_pending 0
if {[file exists signoff/pending]} {
  set channel [open signoff/pending]
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[string match "$level:slack*" $line] || [string match "route:$level:slack*" $line]} {
      set slack_pending 1
    }
  }
  close $channel
}
foreach corner_name {slow fast} {
  set setup [sta::worst_slack -max -corner $corner_name]
  set hold  [sta::worst_slack -min -corner $corner_name]
  puts [format "%s corner: setup %.3f ns, hold %.3f ns" $corner_name $setup $hold]
  foreach {kind value} [list setup $setup hold $hold] {
    if {$value >= 0.0} continue
    set text [format "%s slack %.3f ns at the %s corner" $kind $value $corner_name]
    if {$slack_pending} {
      puts "pending: $text"
    } else {
      fail $text
    }
  }
}

if {$failures} {
  puts "route check: $failures failures"
  exit 1
}
puts "route check: passed"
