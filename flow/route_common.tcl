# ============================================================================
# route_common.tcl            Detailed route until no marker is left
# ============================================================================

# Markers that the router's rounds leave, most often shorts where the
# buffers' pin rows meet the channel, get further calls that start from
# the routed state. A call that gives back the same wiring stays stuck, so
# the wires of every net that a marker names are taken up first and routed
# again from their guides. Extraction refuses a layout with shorts.
proc route_markers {report} {
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

proc marker_nets {report} {
  set names {}
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    foreach source [regexp -all -inline {net:\S+} $line] {
      dict set names [string range $source 4 end] 1
    }
  }
  close $channel
  dict keys $names
}

proc route_until_clean {report {extra_limit 3}} {
  detailed_route -output_drc $report -verbose 1
  set extra_calls 0
  set block [ord::get_db_block]
  while {[route_markers $report] > 0 && $extra_calls < $extra_limit} {
    incr extra_calls
    set taken 0
    foreach name [marker_nets $report] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    puts "detailed route: [route_markers $report] markers left, $taken nets taken up, call [expr {$extra_calls + 1}]"
    detailed_route -output_drc $report -verbose 1
  }
  set markers [route_markers $report]
  puts "detailed route: $markers markers left"
  return $markers
}
