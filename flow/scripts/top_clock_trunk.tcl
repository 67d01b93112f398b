# Top clock trunk and column taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $::env(MPRE_REPORTS)
set trunk_master [$db findMaster $::env(TOP_TRUNK_BUFFER)]
set pad_master [$db findMaster $::env(TOP_TRUNK_PAD_BUFFER)]
if {$trunk_master eq "NULL" || $pad_master eq "NULL"} {
  error "top_clock_trunk: unknown trunk or pad buffer"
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

# Take every load off the clock port, each partition to its column and every
# other sink to the column nearest in x
set port [$block findBTerm clk]
set port_net [$port getNet]
set port_box [$port getBBox]
set start_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set start_y [$port_box yMax]
set column_sinks [dict create]
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    error "top_clock_trunk: clk drives [[$iterm getInst] getName] through a cell of its own"
  }
  set inst [$iterm getInst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[regexp {^u_pass(\d+)$} [$inst getName] -> pass]} {
    set nearest [expr {$pass / 2}]
  } else {
    set nearest ""
    dict for {column column_x} $tap_x {
      if {$nearest eq "" || abs($x - $column_x) < abs($x - [dict get $tap_x $nearest])} {
        set nearest $column
      }
    }
  }
  dict lappend column_sinks $nearest $iterm
  $iterm disconnect
}

# Lay the trunk: up from the pin to the spine, then east along it, with a
# repeater every step and a tap buffer at each column
set rise [expr {$spine_y - $start_y}]
set points {}
set east_end [tcl::mathfunc::max {*}[dict values $tap_x]]
set length [expr {$rise + $east_end - $start_x}]
for {set along $step} {$along < $length - $step / 2} {incr along $step} {
  lappend points [list $along repeater]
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
  } else {
    set inst [odb::dbInst_create $block $trunk_master clock_tap_$kind]
    set out [odb::dbNet_create $block clock_column_$kind]
    dict set taps $kind $inst
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend trunk_cells $inst
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $out setSigType CLOCK
  if {$kind eq "repeater"} {
    set net $out
  } else {
    foreach iterm [dict get $column_sinks $kind] {
      $iterm connect $out
    }
  }
}
puts "top_clock_trunk: [expr {[llength $trunk_cells] - 4}] repeaters every $::env(TOP_TRUNK_STEP) um and 4 column taps"

# Route the trunk at double width and spacing on the grade's clock layers
set layers $::env(MPRE_MIN_CLOCK_LAYER):$::env(MPRE_MAX_CLOCK_LAYER)
create_ndr -name clock_trunk -width "$layers *2" -spacing "$layers *2"
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# Delay the nearer taps to the farthest one's arrival, one pad buffer at a time
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [get_clocks clk]
proc tap_arrival {tap} {
  estimate_parasitics -placement
  return [get_property [get_pins [$tap getName]/A] arrival_max_rise]
}
set latest 0.0
dict for {column tap} $taps {
  set latest [expr {max($latest, [tap_arrival $tap])}]
}
set pads 0
dict for {column tap} $taps {
  set count 0
  while {1} {
    set before [tap_arrival $tap]
    if {$latest - $before < $::env(TOP_TRUNK_PAD_STEP) / 2.0} break
    set location [list [expr {[lindex [$tap getLocation] 0] / double($dbu) - 2.0 * ($count + 1)}] \
      [expr {$spine_y / double($dbu)}]]
    set pad [insert_buffer -buffer_cell [$pad_master getName] -load_pins [get_pins [$tap getName]/A] \
      -location $location -buffer_name clock_pad_${column}_ -net_name clock_pad_net_${column}_]
    lappend trunk_cells [$block findInst [get_full_name $pad]]
    incr count
    incr pads
    if {$count > $::env(TOP_TRUNK_MAX_PADS)} {
      error "top_clock_trunk: column $column still early after $count pads"
    }
  }
  puts [format "top_clock_trunk: column %d tap at %.1f ps after %d pads, the farthest at %.1f ps" \
    $column [tap_arrival $tap] $count $latest]
}

# Keep the trunk as laid
foreach inst $trunk_cells {
  set_dont_touch [get_cells [$inst getName]]
}

# Build trees below the taps and every clock gate, and on the AXI4-Lite
# clock, and leave the trunk alone
set tree_nets [lmap column [dict keys $taps] { set name clock_column_$column }]
lappend tree_nets [[[$block findBTerm clk_lite] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
puts "top_clock_trunk: trees on [llength $tree_nets] nets below the taps, the clock gates and clk_lite"
