# ECO route checks

# Route in detail, giving up after a wall-time limit so that a route that
# does not converge ends with its violations left for the caller to judge
proc eco_detailed_route {report seconds} {
  file delete -force $report
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $seconds -verbose 1
}

# Count the opens and dead ends of the wiring
proc eco_open_wires {} {
  return [check_wiring]
}

# Mend the markers that the router left on the routed design
proc eco_finish_route {} {
  return [finish_route]
}

# Count the violations of the wiring as it stands, routing nothing
proc eco_check_route {report} {
  file delete -force $report
  detailed_route -output_drc $report -check_only -verbose 1
}

# Keep nets to a range of routing layers, such as M4-M5
proc eco_keep_layers {names layers} {
  set_net_routing -layers $layers [get_nets $names]
}

# Begin an edit that can be taken back, wires and all
proc eco_begin_trial {} {
  begin_trial
}

# Keep the edit begun last
proc eco_keep_trial {} {
  end_trial -keep
}

# Take the edit begun last back
proc eco_undo_trial {} {
  end_trial -undo
}

# The nets that miss their routing rule, each as a pair of its name and the
# router's verdict; an unread line or a missing count stops the caller
proc eco_routing_misses {} {
  with_output_to_variable text { report_net_routing -violators }
  set misses {}
  set counted 0
  foreach line [split [string trim $text] \n] {
    if {[regexp {^net layers} $line]} continue
    if {[regexp {^(\d+) of (\d+) nets miss\.$} $line -> missed total]} {
      set counted 1
      continue
    }
    if {![regexp {^(\S+) (M\d+-M\d+) \S+ \S+ \S+ \S+ \S+ (\S+)$} $line -> name layers verdict]} {
      error "eco: unread line of the net routing report: $line"
    }
    lappend misses [list $name $verdict]
  }
  if {!$counted || $missed != [llength $misses]} {
    error "eco: the net routing report does not end in its count of nets"
  }
  return $misses
}

# The violations in a report of the detailed router; a missing report stops
# the caller
proc eco_route_violations {report} {
  if {![file exists $report]} {
    error "eco: the router wrote no report $report"
  }
  set channel [open $report]
  set violations [regexp -all {violation type} [read $channel]]
  close $channel
  return $violations
}
