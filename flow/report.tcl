# ============================================================================
# report.tcl                  Timing, clock and size figures of one stage
# ============================================================================

# One corner a session, as sign-off times it. Stages from the clock tree on
# are timed with propagated clocks and the port budgets of the built tree,
# and routed stages with extracted parasitics.
set stage $::env(FLOW_STAGE)
set clocked [expr {[scan $stage %d] >= 6}]
set routed  [expr {[scan $stage %d] >= 8}]
set ::clock_tree_built $clocked

source flow/load.tcl
source flow/netlist_common.tcl
source flow/scan_stitch.tcl
set reports $level_dir/reports
file mkdir $reports
set base $reports/${stage}_$corner
if {$routed} {
  load_design $stage $base.spef
} else {
  load_design $stage
}
if {$clocked} {
  set_propagated_clock [all_clocks]
}
if {!$routed} {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- paths
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 > $base.setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew} -digits 3 > $base.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $base.electrical.rpt

# ---------------------------------------------------------------- clock arrivals
# Mean, earliest and latest arrival at the flops on the rising edge of clk
# and at each macro's clock pin, slow or fast as the session's corner
set block [ord::get_db_block]
set flop_arrivals {}
set macro_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sg13g2_sdfrbpq_1"} {
    if {[clock_source [$inst findITerm CLK]] ne {clk rise}} continue
    lappend flop_arrivals [get_property [get_pins [pin_name [$inst findITerm CLK]]] arrival_max_rise]
  } elseif {[$master isBlock]} {
    foreach pin {A_CLK clk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend macro_arrivals [$inst getName] \
          [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
      }
    }
  }
}

# ---------------------------------------------------------------- summary
report_worst_slack -max -digits 3 >  $base.slack.rpt
report_tns -max -digits 3         >> $base.slack.rpt
report_worst_slack -min -digits 3 >> $base.slack.rpt
report_tns -min -digits 3         >> $base.slack.rpt
report_design_area                >> $base.slack.rpt
set channel [open $base.slack.rpt]
set text [read $channel]
close $channel
foreach {key pattern} {
  setup_wns {worst slack max (\S+)}
  setup_tns {tns max (\S+)}
  hold_wns  {worst slack min (\S+)}
  hold_tns  {tns min (\S+)}
  area      {Design area (\S+)}
} {
  if {![regexp $pattern $text -> value]} {
    error "no $key in $base.slack.rpt"
  }
  dict set figures $key $value
}
dict set figures cells [llength [$block getInsts]]
if {$clocked} {
  set flop_mean [expr {[tcl::mathop::+ {*}$flop_arrivals] / [llength $flop_arrivals]}]
  set earliest [tcl::mathfunc::min {*}$flop_arrivals]
  set latest   [tcl::mathfunc::max {*}$flop_arrivals]
  dict set figures flop_arrival_min  [format %.3f $earliest]
  dict set figures flop_arrival_max  [format %.3f $latest]
  dict set figures flop_arrival_mean [format %.3f $flop_mean]
  dict set figures flop_spread       [format %.3f [expr {$latest - $earliest}]]
  foreach {name arrival} $macro_arrivals {
    dict set figures "clock_pin $name" [format %.3f $arrival]
  }
}
set channel [open $base.summary w]
dict for {key value} $figures {
  puts $channel [format "%-48s %s" $key $value]
}
close $channel
