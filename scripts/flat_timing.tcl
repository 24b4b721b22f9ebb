# ============================================================================
# flat_timing.tcl             Flat setup and hold of block and slices
# ============================================================================

# ---------------------------------------------------------------- known misses
# One miss a line: mode, check (setup or hold), a glob pattern of endpoint
# pins and the least slack allowed in ns. An endpoint that misses must match
# a line whose slack it keeps. The list is read ahead of the design, so that
# a faulty line stops the run at once.
set modes $::env(FLAT_MODES)
set known_misses {}
set misses_file ""
if {[info exists ::env(FLAT_KNOWN_MISSES)]} {
  set misses_file $::env(FLAT_KNOWN_MISSES)
}
if {$misses_file ne ""} {
  set channel [open $misses_file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ni $modes || [lindex $line 1] ni {setup hold}
        || ![string is double -strict [lindex $line 3]]} {
      close $channel
      error "$misses_file:$number: not a line of mode, check, pattern and slack"
    }
    lappend known_misses $line
  }
  close $channel
}
set miss_used [lrepeat [llength $known_misses] 0]

# ---------------------------------------------------------------- design
source scripts/flat_design.tcl

set out $::env(FLAT_OUT)/$corner
file mkdir $out
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

# ---------------------------------------------------------------- endpoint reports
# Reads the end format of report_checks into {group endpoint slack} lines.
# Any other line stops the session, so that a changed report is never read
# as a clean one.
proc read_endpoints {text} {
  set rows {}
  set group ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line]
        || [regexp {^\s+Required\s+Actual$} $line]
        || [regexp {^Endpoint\s+Delay\s+Delay\s+Slack$} $line]
        || $line eq "No paths found."} {
      continue
    }
    if {[regexp {^(?:max|min)_delay/\S+ group (.+)$} $line -> group]} {
      continue
    }
    if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $line -> pin slack]} {
      lappend rows [list $group $pin $slack]
      continue
    }
    error "unread line of report_checks: $line"
  }
  return $rows
}

# ---------------------------------------------------------------- parasitics
# Every driver on a timed path must have its parasitics. Tie cells and
# ports that drive nothing timed are left out.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set channel [open $out/annotation.rpt w]
puts $channel $report
close $channel
set kind ""
set unannotated 0
foreach line [split $report "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
    continue
  }
  if {[regexp {^\s*$} $line]} {
    continue
  }
  if {$kind eq "" || ![regexp {^\s+(\S+)$} $line -> name]} {
    error "unread line of report_parasitic_annotation: $line"
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "report_parasitic_annotation names $name, which does not exist"
  }
  set timed 0
  foreach property {slack_max slack_min} {
    if {[get_property $pin $property] ni {INF -INF}} {
      set timed 1
    }
  }
  if {$timed} {
    incr unannotated
    if {$unannotated <= 20} {
      fail "$kind driver on a timed path: $name"
    }
  }
}
if {$unannotated > 20} {
  fail "[expr {$unannotated - 20}] more drivers without parasitics on timed paths"
}

# ---------------------------------------------------------------- slice boundary
set boundary {}
foreach copy $slice_copies {
  dict set boundary $copy into [get_pins $copy/* -filter "direction == input && name != clk"]
  dict set boundary $copy out  [get_pins $copy/* -filter "direction == output"]
}
set all_boundary [concat {*}[lmap {copy sides} $boundary { concat {*}[dict values $sides] }]]

# ---------------------------------------------------------------- modes
set summary {}
set boundary_rows {}
foreach mode $modes {
  set_mode $mode

  report_clock_properties > $out/${mode}_clocks.rpt
  with_output_to_variable report {check_setup -verbose}
  set channel [open $out/${mode}_check_setup.rpt w]
  puts $channel $report
  close $channel
  # An input that the block never reads has no path to time. Those named
  # in FLAT_UNREAD_INPUTS may stand as unconstrained endpoints, and no
  # other endpoint may.
  set unread {}
  if {[info exists ::env(FLAT_UNREAD_INPUTS)]} {
    set unread $::env(FLAT_UNREAD_INPUTS)
  }
  set listing ""
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> warning]} {
      set listing ""
      if {[regexp {unconstrained endpoints} $warning]} {
        set listing $warning
      } else {
        fail "$mode: $warning"
      }
    } elseif {$listing ne "" && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
      if {$endpoint in $unread && [get_ports -quiet $endpoint] ne ""
          && [get_property [get_ports $endpoint] direction] eq "input"} {
        puts "NOTE: $mode: unread input $endpoint is unconstrained"
      } else {
        fail "$mode: $listing ($endpoint)"
      }
    }
  }
  if {[string trim $report] ne "" && ![regexp {Warning: } $report]} {
    fail "$mode: check_setup printed lines without a warning, see ${mode}_check_setup.rpt"
  }

  foreach {check delay} {setup max hold min} {
    # Worst paths of each group, and those that cross a slice's boundary
    report_checks -scenes $mode -path_delay $delay -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3 -no_line_splits > $out/${mode}_${check}.rpt
    report_checks -scenes $mode -path_delay $delay -through $all_boundary -group_path_count 10 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 -no_line_splits \
      > $out/${mode}_${check}_boundary.rpt

    with_output_to_variable report [list report_checks -scenes $mode -path_delay $delay \
      -group_path_count 1 -format end -digits 4 -no_line_splits]
    set worst [read_endpoints $report]
    if {![llength $worst]} {
      fail "$mode $check: no path is timed"
      continue
    }
    set wns [tcl::mathfunc::min {*}[lmap row $worst { lindex $row 2 }]]

    # Each endpoint counts once, at its worst slack over the groups
    with_output_to_variable report [list report_checks -scenes $mode -path_delay $delay -slack_max 0 \
      -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 -no_line_splits]
    set rows [read_endpoints $report]
    set endpoint_slack {}
    foreach row $rows {
      lassign $row group pin slack
      if {$slack >= 0} {
        continue
      }
      if {![dict exists $endpoint_slack $pin] || $slack < [dict get $endpoint_slack $pin]} {
        dict set endpoint_slack $pin $slack
      }
    }
    set tns 0.0
    set known 0
    set unknown {}
    dict for {pin slack} $endpoint_slack {
      set tns [expr {$tns + $slack}]
      set allowed 0
      set index 0
      foreach miss $known_misses {
        lassign $miss miss_mode miss_check pattern least
        if {$miss_mode eq $mode && $miss_check eq $check && [string match $pattern $pin]} {
          lset miss_used $index 1
          set allowed [expr {$slack >= $least}]
          break
        }
        incr index
      }
      if {$allowed} {
        incr known
      } else {
        lappend unknown [list $pin $slack]
      }
    }
    set channel [open $out/${mode}_${check}_violators.rpt w]
    dict for {pin slack} $endpoint_slack {
      puts $channel [format "%10.4f  %s" $slack $pin]
    }
    close $channel

    set unknown [lsort -real -index 1 $unknown]
    foreach row [lrange $unknown 0 19] {
      fail [format "%s %s: slack %.4f ns at %s" $mode $check [lindex $row 1] [lindex $row 0]]
    }
    if {[llength $unknown] > 20} {
      fail "$mode $check: [expr {[llength $unknown] - 20}] more endpoints miss"
    }
    lappend summary [list $mode $check $wns $tns [dict size $endpoint_slack] $known]

    # Worst slack into and out of each copy
    foreach copy $slice_copies {
      set slacks {}
      foreach side {into out} {
        with_output_to_variable report [list report_checks -scenes $mode -path_delay $delay \
          -through [dict get $boundary $copy $side] -group_path_count 1 -format end -digits 4 -no_line_splits]
        set found [read_endpoints $report]
        if {[llength $found]} {
          lappend slacks [format %.4f [tcl::mathfunc::min {*}[lmap row $found { lindex $row 2 }]]]
        } else {
          lappend slacks "none"
        }
      }
      lappend boundary_rows [list $mode $check $copy {*}$slacks]
    }
  }
}

set index 0
foreach miss $known_misses {
  if {![lindex $miss_used $index]} {
    puts "NOTE: known miss matches no endpoint: $miss"
  }
  incr index
}

# ---------------------------------------------------------------- summary
set channel [open $out/summary.rpt w]
foreach stream [list stdout $channel] {
  puts $stream "flat timing, corner $corner"
  dict for {name path} $inputs {
    puts $stream [format "  %-20s %s" $name $path]
  }
  puts $stream [format "  %-20s %s" FLAT_KNOWN_MISSES [expr {$misses_file eq "" ? "none" : $misses_file}]]
  puts $stream ""
  puts $stream [format "%-6s %-6s %10s %12s %10s %6s" mode check "WNS (ns)" "TNS (ns)" endpoints known]
  foreach row $summary {
    puts $stream [format "%-6s %-6s %10.4f %12.4f %10d %6d" {*}$row]
  }
  puts $stream ""
  puts $stream "worst slack (ns) of paths through each slice's boundary"
  puts $stream [format "%-6s %-6s %-9s %10s %10s" mode check copy into "out of"]
  foreach row $boundary_rows {
    puts $stream [format "%-6s %-6s %-9s %10s %10s" {*}$row]
  }
  puts $stream ""
  if {[llength $failures]} {
    puts $stream "flat_timing: FAIL, [llength $failures] findings at $corner"
  } else {
    puts $stream "flat_timing: PASS at $corner"
  }
}
close $channel
if {[llength $failures]} {
  exit 1
}
