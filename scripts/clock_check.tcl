# ============================================================================
# clock_check.tcl             Insertion delay, skew and macro lead of clk
# ============================================================================

source scripts/flat_design.tcl
set_mode func

set out $::env(FLAT_OUT)
file mkdir $out
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# ---------------------------------------------------------------- limits
set insertion_limit   5.1
set skew_limit        0.8
set flop_spread_limit 0.25

# ---------------------------------------------------------------- sinks
# Arrivals are the late rise at each clock pin, with the derate, from the
# rising edge at the clk port. Latches and clock gates are no sinks.
set clock [get_clocks clk]
set groups {}
proc level_of {name} {
  if {[regexp {^(u_slice[0-3])/} $name -> copy]} {
    return $copy
  }
  return top
}
proc arrival_of {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival in {INF -INF}} {
    fail "no arrival of clk at [get_full_name $pin]"
    return ""
  }
  return $arrival
}

foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set instance [get_property $pin instance]
  if {[get_property $instance is_memory] || [get_property $instance is_clock_gate]} {
    continue
  }
  set name [get_full_name $pin]
  set arrival [arrival_of $pin]
  if {$arrival ne ""} {
    dict lappend groups "[level_of $name] flops" [list $name $arrival]
  }
}

set falling [all_registers -fall_clock $clock -edge_triggered -clock_pins]
if {[llength $falling]} {
  fail "[llength $falling] flops take the falling edge of clk, which this check does not measure"
}

foreach instance [get_cells -hierarchical * -filter "is_memory == 1"] {
  foreach pin [get_pins -of_objects $instance -filter "is_clock == 1"] {
    set name [get_full_name $pin]
    set arrival [arrival_of $pin]
    if {$arrival ne ""} {
      dict lappend groups "[level_of $name] macros" [list $name $arrival]
    }
  }
}

# ---------------------------------------------------------------- figures
proc statistics {rows} {
  set values [lmap row $rows { lindex $row 1 }]
  list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set levels {top u_slice0 u_slice1 u_slice2 u_slice3}
foreach level $levels {
  foreach kind {flops macros} {
    if {![dict exists $groups "$level $kind"]} {
      fail "no $kind of clk in $level"
      dict set groups "$level $kind" {}
    }
  }
}

set all_flops {}
set slice_flops {}
set all_sinks {}
foreach level $levels {
  set flops [dict get $groups "$level flops"]
  lappend all_flops {*}$flops
  lappend all_sinks {*}$flops {*}[dict get $groups "$level macros"]
  if {$level ne "top"} {
    lappend slice_flops {*}$flops
  }
}
if {![llength $all_flops] || ![llength $slice_flops] || ![llength [dict get $groups "top flops"]]} {
  error "too few sinks of clk to measure the tree"
}

# Each copy's clock pin, taken at the cells inside that its net drives
# Every sink with its arrival, for the map of the tree
set channel [open $out/clock_sinks.tsv w]
foreach row $all_sinks {
  puts $channel [join $row "\t"]
}
close $channel

set slice_pins {}
foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
  set loads [get_pins -quiet -of_objects [get_nets $copy/clk] -filter "direction == input && is_hierarchical == 0"]
  if {![llength $loads]} {
    fail "no cell on the clock net of $copy"
    continue
  }
  dict set slice_pins $copy [tcl::mathfunc::max {*}[lmap load $loads { get_property $load arrival_max_rise }]]
}

lassign [statistics $all_sinks] count earliest mean latest
set insertion $latest
set skew [expr {$latest - $earliest}]
lassign [statistics $all_flops] count flop_earliest flop_mean flop_latest
set flop_spread [expr {$flop_latest - $flop_earliest}]
set top_mean   [lindex [statistics [dict get $groups "top flops"]] 2]
set slice_mean [lindex [statistics $slice_flops] 2]
set balance [expr {$top_mean - $slice_mean}]

# ---------------------------------------------------------------- limits met
if {$insertion > $insertion_limit} {
  set worst [lindex [lsort -real -decreasing -index 1 $all_sinks] 0]
  fail [format "insertion delay %.3f ns over %.1f ns at %s" $insertion $insertion_limit [lindex $worst 0]]
}
if {$skew > $skew_limit} {
  fail [format "skew %.3f ns over %.2f ns among flops and macro clock pins" $skew $skew_limit]
}
if {$flop_spread > $flop_spread_limit} {
  fail [format "flops spread over %.3f ns, more than %.2f ns" $flop_spread $flop_spread_limit]
}

# A macro's clock pin must lead the mean flop of its own level
set leads {}
foreach level $levels {
  set level_mean [lindex [statistics [dict get $groups "$level flops"]] 2]
  foreach row [dict get $groups "$level macros"] {
    lassign $row name arrival
    set lead [expr {$level_mean - $arrival}]
    lappend leads [list $name $arrival $lead]
    if {$lead < 0} {
      fail [format "%s arrives %.3f ns after the mean flop of %s" $name [expr {-$lead}] $level]
    }
  }
}

# ---------------------------------------------------------------- report
set channel [open $out/clock.rpt w]
foreach stream [list stdout $channel] {
  puts $stream "clock tree of clk, corner $corner, late arrivals in ns"
  puts $stream ""
  puts $stream [format "%-18s %7s %8s %8s %8s" group sinks min mean max]
  foreach level $levels {
    foreach kind {flops macros} {
      set rows [dict get $groups "$level $kind"]
      if {[llength $rows]} {
        puts $stream [format "%-18s %7d %8.3f %8.3f %8.3f" "$level $kind" {*}[statistics $rows]]
      }
    }
  }
  puts $stream ""
  puts $stream [format "%-40s %8s %8s" figure value limit]
  puts $stream [format "%-40s %8.3f %8.2f" "insertion delay" $insertion $insertion_limit]
  puts $stream [format "%-40s %8.3f %8.2f" "skew, flops and macros" $skew $skew_limit]
  puts $stream [format "%-40s %8.3f %8.2f" "spread of all flops" $flop_spread $flop_spread_limit]
  puts $stream [format "%-40s %8.3f" "top flops less slice flops, mean" $balance]
  dict for {copy arrival} $slice_pins {
    puts $stream [format "%-40s %8.3f" "$copy clock pin" $arrival]
  }
  puts $stream ""
  puts $stream "macro clock pins, lead on the mean flop of their level"
  puts $stream [format "%-60s %8s %8s" pin arrival lead]
  foreach row $leads {
    puts $stream [format "%-60s %8.3f %8.3f" {*}$row]
  }
  puts $stream ""
  if {[llength $failures]} {
    puts $stream "clock_check: FAIL, [llength $failures] findings"
  } else {
    puts $stream "clock_check: PASS"
  }
}
close $channel
if {[llength $failures]} {
  exit 1
}
