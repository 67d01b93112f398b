# Pads that line up the top's trees with the partitions' leaves

set partition_latency $::env(PARTITION_CLOCK_MEAN)
set_propagated_clock [all_clocks]

# Collect the register clock pins below a net, through buffers and clock gates
proc register_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {![[$inst getMaster] isBlock]} {
        lappend found [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Mean latest arrival at a group: the top's own registers below a root, or a
# column's partitions, whose registers lie the partition's mean insertion
# delay behind their clock pins
proc group_arrival {group} {
  estimate_parasitics -placement
  lassign $group kind pins
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  set mean [expr {$total / [llength $pins]}]
  if {$kind eq "partitions"} {
    set mean [expr {$mean + $::env(PARTITION_CLOCK_MEAN)}]
  }
  return $mean
}

# Delay a group towards the target: a strong pad first, which drives the
# group's load pins, then small pads one at a time ahead of it. A pad is
# added only while the group is more than a pad's delay early, so that no
# group passes the latest one, which sets the insertion delay.
proc pad_group {name group load_pins target} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  set pins $load_pins
  set cell $::env(TOP_PAD_DRIVER)
  while {[set mean [group_arrival $group]] < $target - $::env(TOP_TRUNK_PAD_STEP)} {
    if {[incr count] > $::env(TOP_ROOT_MAX_PADS)} {
      error "top_clock_pads: $name still early after $count pads"
    }
    lassign [split [lindex $pins 0] /] inst_name pin_name
    set load [$block findInst $inst_name]
    set driver [[[$load findITerm $pin_name] getNet] getFirstOutput]
    if {$driver eq "NULL" || [string match clock_trunk_* [[$driver getInst] getName]]} {
      set first [$load getLocation]
    } else {
      set first [[$driver getInst] getLocation]
    }
    set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] \
      -location [list [expr {[lindex $first 0] / double($dbu) - 1.0 * $count}] [expr {[lindex $first 1] / double($dbu)}]] \
      -buffer_name clock_pad_${name}_ -net_name clock_pad_net_${name}_]
    [[[$block findInst [get_full_name $pad]] findITerm Y] getNet] setSigType CLOCK
    set pins [list [get_full_name $pad]/A]
    set cell $::env(TOP_TRUNK_PAD_BUFFER)
  }
  puts [format "top_clock_pads: %s at a mean of %.1f ps for %.1f ps after %d pads" $name $mean $target $count]
}

# Tell whether a clock net is reached from its root through buffers alone,
# with no clock gate on the way
proc ungated {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Hang each record store's clock on the nearest leaf net of the registers'
# tree that no clock gate feeds, so that the store is clocked, always, with
# the registers that it talks to
set block [ord::get_db_block]
set leaf_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaf_nets $net
      break
    }
  }
}
foreach store $::mpre_store_clocks {
  lassign $store inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set box [$iterm getBBox]
  set nearest ""
  foreach net $leaf_nets {
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$driver_box xMin] - [$box xMin]) + abs([$driver_box yMin] - [$box yMin])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $net
      set best $distance
    }
  }
  if {$nearest eq ""} {
    error "top_clock_pads: no leaf clock net for $inst_name"
  }

  # Drive the store from a buffer beside the leaf's buffer, fed as the leaf
  # buffer is, so that the store's load leaves the registers' edges alone.
  # It is a root buffer, since the store's clock pin and wire load it more
  # than registers load a leaf: a twin of the leaf drove it with a 53 ps edge.
  set leaf_buffer [[$nearest getFirstOutput] getInst]
  set store_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(TOP_ROOT_BUFFER)] clock_store_[string map {. _} $inst_name]]
  $store_buffer setLocation {*}[$leaf_buffer getLocation]
  $store_buffer setPlacementStatus PLACED
  [$store_buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  set store_net [odb::dbNet_create $block clock_store_net_[string map {. _} $inst_name]]
  $store_net setSigType CLOCK
  [$store_buffer findITerm Y] connect $store_net
  $iterm connect $store_net
  puts "top_clock_pads: $inst_name/$pin_name on a buffer beside [$leaf_buffer getName]"
}

# Collect the clock gates below a net, through buffers
proc gates_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        lappend found $inst
      }
    }
  }
  return $found
}

# Name the pin that a root's pads go ahead of: its feed's first repeater,
# beside the tap, where the root has a feed
proc pad_pin {root} {
  if {[dict exists $::mpre_feed_heads $root]} {
    return [dict get $::mpre_feed_heads $root]/A
  }
  return $root/A
}

# Measure every group: the registers below each free root buffer, the
# registers below each clock gate, and each column's partitions, whose
# registers lie the partition's mean insertion delay behind their clock
# pins. Each clock gate is a group of its own, because the gates' subtrees
# below one root spread over 110 ps, and a pad ahead of the root moves them
# all alike.
set groups {}
set below_root {}
set gate_index 0
foreach root $::mpre_roots {
  set net [[[$block findInst $root] findITerm Y] getNet]
  if {[string match clock_gate_root* $root]} {
    foreach gate [gates_below $net] {
      set pins [register_pins [[$gate findITerm GCLK] getNet]]
      if {![llength $pins]} {
        error "top_clock_pads: no register below [$gate getName]"
      }
      set name gate[incr gate_index]
      dict set groups $name [list [list own $pins] [list [$gate getName]/CLK]]
      dict lappend below_root $root $name
    }
    continue
  }
  set pins [register_pins $net]
  if {![llength $pins]} {
    error "top_clock_pads: no register below $root"
  }
  set name [string map {clock_ {}} $root]
  dict set groups $name [list [list own $pins] [list [pad_pin $root]]]
  dict lappend below_root $root $name
}
foreach column {0 1 2 3} {
  set partition_pins [list u_pass[expr {2 * $column}]/clk u_pass[expr {2 * $column + 1}]/clk]
  dict set groups partitions$column [list [list partitions [get_pins $partition_pins]] $partition_pins]
}

# Bring every group to the latest one, so that the registers of both levels
# and both clocks share one mean arrival
set target 0.0
set means {}
dict for {name entry} $groups {
  set mean [group_arrival [lindex $entry 0]]
  dict set means $name $mean
  puts [format "top_clock_pads: %s before padding at a mean of %.1f ps" $name $mean]
  set target [expr {max($target, $mean)}]
}
foreach root [concat $::mpre_roots $::mpre_feed_cells] {
  unset_dont_touch [get_cells $root]
}

# Pad each root first, until the latest group below it reaches the target,
# so that the groups of one root share one chain of pads
dict for {root names} $below_root {
  set latest [lindex $names 0]
  foreach name $names {
    if {[dict get $means $name] > [dict get $means $latest]} {
      set latest $name
    }
  }
  pad_group [string map {clock_ {}} $root]_shared [lindex [dict get $groups $latest] 0] [list [pad_pin $root]] $target
}

# Then pad each group that is still early, once on the pads' first places
# and again after legalizing them. Pads stand by the net's driver, on the
# spine for a root, where the rows have room; by the loads, in the full
# store channel, legalizing moved them up to 60 um. The east block's roots
# hang on the trunk up to a step from its last repeater, so their pads stand
# by the roots instead, and the trunk's wire, not a pad's, covers the step.
foreach pass {placed legal} {
  dict for {name entry} $groups {
    pad_group $name {*}$entry $target
  }
  detailed_placement
}
foreach root [concat $::mpre_roots $::mpre_feed_cells] {
  set_dont_touch [get_cells $root]
}
