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
