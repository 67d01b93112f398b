# Top clock trunk and column taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set root_master [$db findMaster $::env(TOP_ROOT_BUFFER)]
if {$trunk_master eq "NULL" || $root_master eq "NULL"} {
  error "top_clock_trunk: unknown trunk or root buffer"
}
set step [expr {round($::env(TOP_TRUNK_STEP) * $dbu)}]

# Find the partitions and their clock pins by column; the spine runs
# between the two rows
set columns [dict create]
set south_top 0
set north_bottom 1e12
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![regexp {^u_pass(\d+)$} [$inst getName] -> pass]} continue
  set pin [[$inst findITerm clk] getBBox]
  dict lappend columns [expr {$pass / 2}] [list $inst [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set box [$inst getBBox]
  if {$pass % 2} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
if {[dict size $columns] != 4} {
  error "top_clock_trunk: found [dict size $columns] partition columns"
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
set tap_x [dict create]
dict for {column members} $columns {
  dict set tap_x $column [expr {round(([lindex $members 0 1] + [lindex $members 1 1]) / 2.0)}]
}

# Swap the top's clock gates for strong SLVT ones before the trees are
# built. The synthesized ICGx1 took about 70 ps into the tree below it, the
# largest single step between the trunk and the east block's registers.
set gate_master [$db findMaster $::env(TOP_GATE_CELL)]
set swapped 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "top_clock_trunk: $swapped clock gates swapped for $::env(TOP_GATE_CELL)"

# Name the region of an instance: the east block, the store channel, or the
# column nearest in x
proc region_of {inst tap_x} {
  set name [string map {\\ {}} [$inst getName]]
  foreach {region prefixes} [list east $::env(TOP_EAST_GROUPS) west $::env(TOP_STORE_CHANNEL_GROUPS)] {
    foreach prefix $prefixes {
      if {[string first "$prefix." $name] == 0} {
        return $region
      }
    }
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  dict for {column column_x} $tap_x {
    if {$nearest eq "" || abs($x - $column_x) < abs($x - [dict get $tap_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

# Take every load off the clock port, each partition to its column and every
# other sink to its region
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [$port_box yMax]
set region_sinks [dict create]
set ::mpre_store_clocks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    error "top_clock_trunk: clk drives [[$iterm getInst] getName] through a cell of its own"
  }
  set inst [$iterm getInst]
  if {[regexp {^u_pass(\d+)$} [$inst getName] -> pass]} {
    set region [expr {$pass / 2}]
  } else {
    set region [region_of $inst $tap_x]
  }
  dict lappend region_sinks $region $iterm
  $iterm disconnect
}

# Find the centre of each region's own sinks, where its root buffers go
set centres [dict create]
dict for {region iterms} $region_sinks {
  set xs 0.0
  set ys 0.0
  set count 0
  foreach iterm $iterms {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count} {
    dict set centres $region [list [expr {round($xs / $count)}] [expr {round($ys / $count)}]]
  }
}

# Hang each region's roots on the trunk. The east block lies about 90 um
# beyond the last column, so the trunk goes on to it, and its roots hang on
# the trunk's last net with no tap buffer: its gated registers are the
# latest of the top, and a tap would add its delay to every register's
# insertion delay. The store channel lies short of the first column, and
# its roots hang on that column's tap through repeaters (feed_root below),
# since a tap there would need long chains of pads in the crowded channel.
set last_column_x [tcl::mathfunc::max {*}[dict values $tap_x]]
set tap_regions [dict create]
dict for {region centre} $centres {
  if {$region in {0 1 2 3}} continue
  set region_x [lindex $centre 0]
  if {$region_x > $last_column_x} {
    dict set tap_x $region $region_x
    dict lappend tap_regions $region $region
    continue
  }
  set nearest ""
  foreach column {0 1 2 3} {
    if {$nearest eq "" || abs($region_x - [dict get $tap_x $column]) < abs($region_x - [dict get $tap_x $nearest])} {
      set nearest $column
    }
  }
  dict lappend tap_regions $nearest $region
}
foreach column {0 1 2 3} {
  dict lappend tap_regions $column $column
}

# Make a root buffer at a place, driven from a net, and return its new net
proc make_root {name driver x y} {
  set block [ord::get_db_block]
  set root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_ROOT_BUFFER)] $name]
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  set net [odb::dbNet_create $block [string map {root local} $name]]
  $net setSigType CLOCK
  [$root findITerm A] connect $driver
  [$root findITerm Y] connect $net
  lappend ::mpre_roots $name
  return $net
}
set ::mpre_roots {}

# Feed a root that stands more than a repeater reach from its tap through
# repeaters evenly spaced along the spine and then across to the root, so
# that no wire of the feed is longer than the reach. Return the net that the
# root hangs on. The pads go ahead of the first repeater, on the spine by
# the tap, where the rows have room.
proc feed_root {root name driver from_x from_y to_x to_y} {
  set block [ord::get_db_block]
  set reach [expr {round($::env(TOP_CLOCK_WIRE_REACH) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set along_spine [expr {abs($to_x - $from_x)}]
  set length [expr {$along_spine + abs($to_y - $from_y)}]
  if {$length <= $reach} {
    return $driver
  }
  set count [expr {int(ceil(double($length) / $reach))}]
  set step_x [expr {$to_x >= $from_x ? 1 : -1}]
  set step_y [expr {$to_y >= $from_y ? 1 : -1}]
  set net $driver
  for {set index 1} {$index < $count} {incr index} {
    set along [expr {$index * $length / $count}]
    if {$along <= $along_spine} {
      set x [expr {$from_x + $step_x * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + $step_y * ($along - $along_spine)}]
    }
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_ROOT_BUFFER)] clock_root_repeater_${name}_$index]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block clock_root_feed_${name}_$index]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    lappend ::mpre_feed_cells [$repeater getName]
    if {$index == 1} {
      dict set ::mpre_feed_heads $root [$repeater getName]
    }
  }
  puts [format "top_clock_trunk: %s fed through %d repeaters over %.1f um" $root [expr {$count - 1}] \
    [expr {double($length) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
  return $net
}
set ::mpre_feed_cells {}
set ::mpre_feed_heads [dict create]

# Lay the trunk: up from the pin to the spine, then east along it, with a
# repeater at the pin and the others spread evenly at most a step apart, and
# a tap buffer at each column
set rise [expr {$spine_y - $start_y}]
set points {}
set east_end [tcl::mathfunc::max {*}[dict values $tap_x]]
set length [expr {$rise + $east_end - $start_x}]
set count [expr {int(ceil(double($length) / $step))}]
for {set index 0} {$index < $count} {incr index} {
  lappend points [list [expr {$index * $length / $count}] repeater]
}
dict for {column column_x} $tap_x {
  lappend points [list [expr {$rise + $column_x - $start_x}] $column]
}
set points [lsort -integer -index 0 $points]

set trunk_nets [list $port_net]
set trunk_cells {}
set taps [dict create]
set net $port_net
set index 0
foreach point $points {
  lassign $point along kind
  if {$along <= $rise} {
    set x $start_x
    set y [expr {$start_y + $along}]
  } else {
    set x [expr {$start_x + $along - $rise}]
    set y $spine_y
  }
  if {$kind eq "repeater"} {
    set inst [odb::dbInst_create $block $trunk_master clock_trunk_[incr index]]
    set out [odb::dbNet_create $block clock_trunk_net_$index]
    lappend trunk_nets $out
  } elseif {$kind in {0 1 2 3}} {
    set inst [odb::dbInst_create $block $trunk_master clock_tap_$kind]
    set out [odb::dbNet_create $block clock_column_$kind]
    dict set taps $kind $inst
  } else {
    set out $net
  }
  if {$out ne $net} {
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    lappend trunk_cells $inst
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $out setSigType CLOCK
  }
  if {$kind eq "repeater"} {
    set net $out
    continue
  }

  # Hang the column's partitions on the tap, and each region's registers on
  # one root buffer and its clock gates on another, both at the centre of
  # the region's sinks and padded once the trees are built. The tree builder
  # does not balance a gate's branch against free ones, so the gates get a
  # shallow tree of their own. The record stores stay off until the trees
  # are built, because the tree builder clocks a macro well ahead of the
  # registers around it.
  foreach region [dict get $tap_regions $kind] {
    if {![dict exists $region_sinks $region]} continue
    if {[dict exists $centres $region]} {
      lassign [dict get $centres $region] root_x root_y
    } else {
      lassign [list $x $y] root_x root_y
    }
    set local [make_root clock_root_$region \
      [feed_root clock_root_$region $region $out $x $y $root_x $root_y] $root_x $root_y]
    set gates [make_root clock_gate_root_$region \
      [feed_root clock_gate_root_$region gate_$region $out $x $y $root_x $root_y] $root_x $root_y]
    foreach iterm [dict get $region_sinks $region] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "mpre_pass"} {
        $iterm connect $out
      } elseif {[$master isBlock]} {
        lappend ::mpre_store_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } elseif {[string match ICG* [$master getName]]} {
        $iterm connect $gates
      } else {
        $iterm connect $local
      }
    }
  }
}
puts "top_clock_trunk: [expr {[llength $trunk_cells] - [dict size $taps]}] repeaters [expr {$length / double($count) / $dbu}] um apart and taps [dict keys $taps]"

# Price the clock wires as sign-off extracts them, for the trees, the pads
# and the repairs of this stage: a least-width wire on M6 or M7 with its vias
# reads 14.2 and 15.0 ohm/um there, 1.2 times the platform's figures. The
# trunk's wide rule is given only after the pads (top_post_cts.tcl), since
# sign-off takes no account of its width, and the estimate would divide the
# resistance by it.
set_layer_rc -layer M6 -resistance 0.0142
set_layer_rc -layer M7 -resistance 0.0150
set ::mpre_trunk_nets [lmap trunk_net $trunk_nets { $trunk_net getName }]

# Keep the trunk as laid
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# Give clk_lite root buffers at its pin too, one for its registers and one
# for its clock gates
set lite_port [$block findBTerm clk_lite]
set lite_net [$lite_port getNet]
set lite_box [$lite_port getBBox]
set lite_sinks [lmap iterm [$lite_net getITerms] {
  if {![$iterm isInputSignal]} continue
  set iterm
}]
foreach iterm $lite_sinks {
  $iterm disconnect
}
set lite_x [expr {([$lite_box xMin] + [$lite_box xMax]) / 2}]
set lite_local [make_root clock_root_lite $lite_net $lite_x [$lite_box yMax]]
set lite_gates [make_root clock_gate_root_lite $lite_net $lite_x [$lite_box yMax]]
foreach iterm $lite_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $lite_gates
  } else {
    $iterm connect $lite_local
  }
}

# Keep the roots as laid, and drop a gate root that has no gate
foreach name $::mpre_roots {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$loads} {
    set feed [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set ::mpre_roots [lsearch -all -inline -not -exact $::mpre_roots $name]
    dict unset ::mpre_feed_heads $name

    # Drop the root's feed with it
    while {[string match clock_root_feed_* [$feed getName]]} {
      set repeater [[$feed getFirstOutput] getInst]
      set next [[$repeater findITerm A] getNet]
      set ::mpre_feed_cells [lsearch -all -inline -not -exact $::mpre_feed_cells [$repeater getName]]
      odb::dbInst_destroy $repeater
      odb::dbNet_destroy $feed
      set feed $next
    }
    continue
  }
  set_dont_touch [get_cells $name]
}
foreach name $::mpre_feed_cells {
  set_dont_touch [get_cells $name]
}

# Build the trees below the column roots and the clk_lite root, and behind
# every clock gate, in one call; the partitions hang on the taps with no
# tree of their own. A second call replaces the trees of a first one, so
# the gates' trees cannot be built ahead.
set tree_nets [lmap name $::mpre_roots { string map {root local} $name }]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "top_clock_trunk: trees on [llength $tree_nets] nets below [llength $::mpre_roots] root buffers and the clock gates"
