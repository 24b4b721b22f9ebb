# ============================================================================
# route_common.tcl            Detailed route until no marker is left
# ============================================================================

# Markers that the router's rounds leave, most often shorts where the
# buffers' pin rows meet the channel, get further calls that start from
# the routed state. Extraction refuses a layout with shorts.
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

proc route_until_clean {report {extra_limit 3}} {
  detailed_route -output_drc $report -verbose 1
  set extra_calls 0
  while {[route_markers $report] > 0 && $extra_calls < $extra_limit} {
    incr extra_calls
    puts "detailed route: [route_markers $report] markers left, call [expr {$extra_calls + 1}]"
    detailed_route -output_drc $report -verbose 1
  }
  puts "detailed route: [route_markers $report] markers left"
}
