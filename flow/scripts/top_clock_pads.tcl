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

# Delay a group, one pad buffer at a time ahead of its load pins, until its
# mean arrival reaches the target
proc pad_group {name group load_pins target} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  while {[set mean [group_arrival $group]] < $target - $::env(TOP_TRUNK_PAD_STEP) / 2.0} {
    if {[incr count] > $::env(TOP_ROOT_MAX_PADS)} {
      error "top_clock_pads: $name still early after $count pads"
    }
    lassign [split [lindex $load_pins 0] /] inst_name pin_name
    set driver [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      set first [[$block findInst $inst_name] getLocation]
    } else {
      set first [[$driver getInst] getLocation]
    }
    insert_buffer -buffer_cell $::env(TOP_TRUNK_PAD_BUFFER) -load_pins [get_pins $load_pins] \
      -location [list [expr {[lindex $first 0] / double($dbu) - 1.0 * $count}] [expr {[lindex $first 1] / double($dbu)}]] \
      -buffer_name clock_pad_${name}_ -net_name clock_pad_net_${name}_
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
  $iterm connect $nearest
  puts "top_clock_pads: $inst_name/$pin_name on [$nearest getName]"
}

# Measure every group: each column's own registers and its partitions, and
# the AXI4-Lite registers
set block [ord::get_db_block]
set groups {}
foreach column {0 1 2 3} {
  set root clock_root_$column
  set pins [register_pins [[[$block findInst $root] findITerm Y] getNet]]
  if {![llength $pins]} {
    error "top_clock_pads: no register below $root"
  }
  dict set groups own$column [list [list own $pins] [list $root/A]]
  set partition_pins [list u_pass[expr {2 * $column}]/clk u_pass[expr {2 * $column + 1}]/clk]
  dict set groups partitions$column [list [list partitions [get_pins $partition_pins]] $partition_pins]
}
set lite_pins [register_pins [[[$block findInst clock_root_lite] findITerm Y] getNet]]
dict set groups lite [list [list own $lite_pins] [list clock_root_lite/A]]

# Bring every group to the latest one, so that the registers of both levels
# and both clocks share one mean arrival
set target 0.0
dict for {name entry} $groups {
  set mean [group_arrival [lindex $entry 0]]
  puts [format "top_clock_pads: %s before padding at a mean of %.1f ps" $name $mean]
  set target [expr {max($target, $mean)}]
}
foreach root {clock_root_0 clock_root_1 clock_root_2 clock_root_3 clock_root_lite} {
  unset_dont_touch [get_cells $root]
}
dict for {name entry} $groups {
  pad_group $name {*}$entry $target
}
foreach root {clock_root_0 clock_root_1 clock_root_2 clock_root_3 clock_root_lite} {
  set_dont_touch [get_cells $root]
}
