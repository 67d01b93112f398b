# Clock nets off their layers after routing

# The router can leave a clock net above the leaves off its layer range where
# a neighbour routed before it holds the way on a clock layer with its
# non-default spacing: the net then jogs through the layer below. Route each
# such net again ahead of the nets whose wires on the grade's clock layers lie
# within a micron of it, with those nets' wires taken up too, so that the
# neighbours give way.
set results $::env(RESULTS_DIR)
read_db $results/5_2_route.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# List the nets that miss their layers
set report $::env(REPORTS_DIR)/5_2_clock_layers.rpt
report_net_routing -violators > $report
set violators {}
set counted 0
foreach line [split [string trim [read [set channel [open $report]]]] \n] {
  if {[regexp {^net layers} $line]} continue
  if {[regexp {^(\d+) of (\d+) nets miss\.$} $line -> missed total]} {
    set counted 1
    continue
  }
  if {![regexp {^(\S+) (M\d+-M\d+) \S+ \S+ \S+ \S+ \S+ (\S+)$} $line -> name layers verdict]} {
    error "clock_layer_reroute: unread line in $report: $line"
  }
  if {$verdict ne "off_layers"} {
    error "clock_layer_reroute: $name misses its routing as $verdict, which this step does not mend"
  }
  lappend violators $name
}
close $channel
if {!$counted || $missed != [llength $violators]} {
  error "clock_layer_reroute: $report does not end in its count of nets"
}
puts "clock_layer_reroute: [llength $violators] of $total nets off their layers: $violators"
if {![llength $violators]} {
  puts "clock_layer_reroute: nothing to route again"
  exit
}

# Collect the neighbours on the grade's clock layers
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $::env(MPRE_MIN_CLOCK_LAYER)] getRoutingLevel]
set highest [[$tech findLayer $::env(MPRE_MAX_CLOCK_LAYER)] getRoutingLevel]
set upper {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $lowest && $level <= $highest} {
    lappend upper [$layer getName]
  }
}
if {![llength $upper]} {
  error "clock_layer_reroute: no routing layer from $::env(MPRE_MIN_CLOCK_LAYER) to $::env(MPRE_MAX_CLOCK_LAYER)"
}
set margin $dbu
set boxes {}
foreach name $violators {
  set box [[[$block findNet $name] getWire] getBBox]
  lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
set neighbours {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [lsearch -exact $violators [$net getName]] >= 0} continue
  set box [$wire getBBox]
  set near 0
  foreach area $boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      set near 1
    }
  }
  if {!$near} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[lsearch -exact $upper [[$shape getTechLayer] getName]] < 0} continue
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
        set near 2
      }
    }
  }
  if {$near == 2} {
    lappend neighbours [$net getName]
  }
}
puts "clock_layer_reroute: [llength $neighbours] neighbours on $upper routed again behind them: $neighbours"

# Route them again, the clock nets first
file copy -force $results/5_2_route.odb $results/5_2_route_before_reroute.odb
foreach name [concat $violators $neighbours] {
  odb::dbWire_destroy [[$block findNet $name] getWire]
}
detailed_route -first_nets $violators -no_timing -output_drc $::env(REPORTS_DIR)/5_2_reroute_drc.rpt -verbose 1
report_net_routing -violators
write_db $results/5_2_route.odb
