# ECO route checks

# Route in detail, giving up after a wall-time limit so that a route that
# does not converge ends with its violations left for the caller to judge
proc eco_detailed_route {report seconds} {
  detailed_route -output_drc $report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_time_limit $seconds -verbose 1
}

# Count the opens and dead ends of the wiring
proc eco_open_wires {} {
  return [check_wiring]
}
