# ECO: clock nets off their layers after the ECO's routes
#
# Runs on the ECO stage's filled layout (6_1_fill.odb) and writes it back.
# The router moves the clock's wires to make way for other nets like any
# net's, also when the clock nets are routed first (run 023, trial 20: 67
# of 593 clock nets moved either way), and at the spine's east mouth the
# ECO's nets took the trunk's M7 riser at x 626.75 um, so that
# clock_trunk_net_9 stepped through M5 there for 0.18 um (run 022).
#
# Each clock net that misses its layers is routed again, first, with the
# signal nets that have wire on the clock layers in a box round the place,
# whose wires are taken up too. The base flow's route stage takes the
# neighbours along the whole net, which at the mouth took 1,204 nets and
# left 1,193 violations (run 022, trial 18). The box is a fixed one on the
# approach to the east mouth, x 624.5 to 641.0 um and y 96.7 to 98.6 um,
# and the step stops where a net's moved wire lies outside it. Boxes drawn
# from the geometry by rule (round the wire off the layers, round the wire
# that moved, or on the way lost, grown by 0.15 to 6.8 um) took 39 to 277
# nets and left 1 to 1,280 violations, where this box took 140 and left
# none, at 3, 4 and 8 threads (run 023, on trial 20's layout). The route
# weighs slack; without it the trunk kept its layers but its neighbours
# left 35 to 88 violations. Where the route does not close, or the net
# stays off its layers, it is taken back, and the clock layer check fails.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(MPRE_ECO_CHECKS_TCL)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc note {line} {
  puts "eco clock layers: $line"
}

source [file dirname [info script]]/eco_wires.tcl
set start_prints [read_wire_prints $::env(RESULTS_DIR)/eco_start_clock_wires.txt]
# Tries, in order: a box in um on the spine's approach to its east mouth
# in which the neighbours are taken up, and whether the route weighs slack
set tries {{{624.5 96.7 641.0 98.6} 1}}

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
  error "eco clock layers: no routing layer from $::env(MPRE_MIN_CLOCK_LAYER) to $::env(MPRE_MAX_CLOCK_LAYER)"
}

# The clock nets that miss their layers
proc off_layers {} {
  set off {}
  foreach miss [eco_routing_misses] {
    lassign $miss name verdict
    if {$verdict eq "off_layers" && [[$::block findNet $name] getSigType] eq "CLOCK"} {
      lappend off $name
    }
  }
  return $off
}

# The box round a net's segments on the given layers that no segment of
# its start wire on the same layer covers: where its wire has moved
proc moved_extent {name layers} {
  if {![dict exists $::start_prints $name]} {
    error "eco clock layers: $name had no wire in the start layout"
  }
  set start [dict get $::start_prints $name]
  set box {}
  foreach shape [wire_print [$::block findNet $name]] {
    lassign $shape layer x0 y0 x1 y1
    if {$layer ni $layers} continue
    set covered 0
    foreach old $start {
      lassign $old on sx0 sy0 sx1 sy1
      if {$on eq $layer && $sx0 <= $x0 && $sy0 <= $y0 && $sx1 >= $x1 && $sy1 >= $y1} {
        set covered 1
        break
      }
    }
    if {$covered} continue
    if {![llength $box]} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
  return $box
}

# The signal nets with wire on the given layers in the given boxes
proc neighbours {boxes layers} {
  set names {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$::block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set near 0
    $shapes begin $wire
    while {!$near && [$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] >= $x0 && [$shape xMin] <= $x1 && [$shape yMax] >= $y0 && [$shape yMin] <= $y1} {
          set near 1
          break
        }
      }
    }
    if {$near} {
      lappend names [$net getName]
    }
  }
  return $names
}

set report $::env(REPORTS_DIR)/eco_clock_layers_drc.rpt
set off [off_layers]
if {![llength $off]} {
  note "every clock net with a layer rule keeps to its layers"
}
set extents {}
foreach name $off {
  set box [moved_extent $name $upper]
  if {![llength $box]} {
    error "eco clock layers: $name has no wire on $upper that its start wire does not cover"
  }
  lappend extents $box
}
set before [expr {[llength $off] ? [eco_open_wires] : 0}]
set try 0
while {[llength $off] && $try < [llength $tries]} {
  lassign [lindex $tries $try] window timing
  incr try
  set boxes [list [lmap v $window {expr {round($v * $dbu)}}]]
  lassign [lindex $boxes 0] wx0 wy0 wx1 wy1
  foreach box $extents {
    lassign $box x0 y0 x1 y1
    if {$x0 < $wx0 || $y0 < $wy0 || $x1 > $wx1 || $y1 > $wy1} {
      error "eco clock layers: the wire of [lsort $off] moved within\
        [lmap v $box {format %.3f [expr {$v / double($dbu)}]}] um, outside the box $window um of try $try"
    }
  }
  set names [neighbours $boxes $upper]
  set shown [lmap box $boxes {lmap v $box {format %.3f [expr {$v / double($dbu)}]}}]
  note "try $try: [llength $off] clock nets off their layers ([lsort $off]), routed again\
    [expr {$timing ? "with" : "without"}] timing ahead of the [llength $names] signal nets on $upper\
    within $shown um: [lsort $names]"
  eco_begin_trial
  foreach name [concat $off $names] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  eco_detailed_route $report 600 $off $timing
  set violations [eco_route_violations $report]
  note "try $try: the route leaves $violations violations"
  if {$violations && $violations <= 60} {
    eco_finish_route
    eco_check_route $report
    set violations [eco_route_violations $report]
    note "try $try: mending the last markers leaves $violations violations"
  }
  set missed [off_layers]
  set after [eco_open_wires]
  if {$violations || [llength $missed] || $after > $before} {
    eco_undo_trial
    note "try $try taken back: $violations violations, $after wiring faults against $before before,\
      off their layers: [lsort $missed]"
    continue
  }
  eco_keep_trial
  note "try $try kept: every clock net with a layer rule keeps to its layers, $after wiring faults against $before before"
  set off {}
}
if {[llength $off]} {
  note "no try closed, so [lsort $off] stay off their layers"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
note "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
