# Top functional ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(MPRE_ECO_CHECKS_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set ::summary [open $::env(ECO_REPORT) w]

# Print a progress line and keep it in the report
proc note {line} {
  puts "eco: $line"
  puts $::summary $line
  flush $::summary
}

# Time the start layout as the repairs will judge it, for the record
extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(MPRE_SDC_FUNC)
source $::env(MPRE_SDC_AFTER_SWAP)
set_propagated_clock [all_clocks]
source $::env(MPRE_TEST_NETS_TCL)
free_test_ports
with_output_to_variable start_setup { report_worst_slack -max -digits 1 }
with_output_to_variable start_hold { report_worst_slack -min -digits 1 }
regexp {(-?[\d.]+)\s*$} [string trim $start_setup] -> start_setup
regexp {(-?[\d.]+)\s*$} [string trim $start_hold] -> start_hold
note "start layout: worst setup $start_setup ps, worst hold $start_hold ps"

# Take out the fillers, which come back at the end
remove_fillers

# Record every start cell with its place, status and master
set start_status [dict create]
set start_place [dict create]
set start_master [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set start_status $name [$inst getPlacementStatus]
  dict set start_place $name [$inst getLocation]
  dict set start_master $name [[$inst getMaster] getName]
}
set start_nets [dict create]
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}
note "start: [dict size $start_status] cells without fillers, [dict size $start_nets] nets"

# Record the wires of the clock nets, so that the summary can count those
# that the routes moved
source [file dirname [info script]]/eco_wires.tcl
set start_clock_wires [clock_wire_prints]
note "start: [dict size $start_clock_wires] clock nets with wires"

# Open a session of edits, whose routes the router updates at its end
global_route -start_incremental

# Read the cones that differ
set channel [open $::env(ECO_CONES)]
set records [lmap line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match "#*" $line]} continue
  set line
}]
close $channel

# Keep every net whose pins change, for the router
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Find or make a net that the patch names
proc patch_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

# Find the layout's net for a reference of the patch. An input port's
# loads hang on its port buffer, so new loads join them behind it.
proc resolve {reference} {
  lassign $reference kind name pin
  switch $kind {
    net {
      return [patch_net $name]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: no cell $name in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin is unconnected in the layout"
      }
      return $net
    }
    port {
      set net [[$::block findBTerm $name] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set buffer [[lindex $loads 0] getInst]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
  }
  error "eco: unread reference $reference"
}

# Connect a pin to a net, and mark both nets
proc rewire {iterm net} {
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Copy the gates of the changed cones
set added {}
foreach record $records {
  if {[lindex $record 0] ne "cell"} continue
  lassign $record - name master_name pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach pair $pins {
    rewire [$inst findITerm [lindex $pair 0]] [resolve [lrange $pair 1 end]]
  }
  lappend added $inst
}
note "copied [llength $added] gates of the changed cones"

# Make the new registers the flow's scan flop of the same drive and flavour
set registers {}
set clock_groups [dict create]
foreach record $records {
  if {[lindex $record 0] eq "clock"} {
    dict set clock_groups [lindex $record 1] [lindex $record 2]
  }
}
foreach record $records {
  if {[lindex $record 0] ne "register"} continue
  lassign $record - name master_name output data group
  set peers [dict get $clock_groups $group]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  rewire [$inst findITerm QN] [patch_net $output]
  rewire [$inst findITerm D] [resolve $data]
  lappend added $inst
  lappend registers [list $inst $peers]
}
note "made [llength $registers] new scan flops"

# Reconnect the endpoints to their new cones. An output port keeps its port
# buffer, whose input takes the new cone.
set endpoints 0
set losers {}
foreach record $records {
  if {[lindex $record 0] ne "endpoint"} continue
  set target [resolve [lrange $record 4 end]]
  if {[lindex $record 1] eq "pin"} {
    set iterm [[$block findInst [lindex $record 2]] findITerm [lindex $record 3]]
  } else {
    set port [$block findBTerm [lindex $record 2]]
    set iterm ""
    foreach candidate [[$port getNet] getITerms] {
      if {[$candidate isOutputSignal] && [string match BUF* [[[$candidate getInst] getMaster] getName]]} {
        set iterm [[$candidate getInst] findITerm A]
      }
    }
    if {$iterm eq ""} {
      touch [$port getNet]
      $port disconnect
      $port connect $target
      touch $target
      incr endpoints
      continue
    }
  }
  lappend losers [$iterm getNet]
  rewire $iterm $target
  incr endpoints
}
note "reconnected $endpoints endpoints"

# Remove the cells that drive nothing any more, from the nets that lost
# loads back to the registers
set removed {}
proc is_kept {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master getType] ne "CORE" ||
    [regexp {^(SDF|DFF|ICG|DLL|DHL)} [$master getName]]}]
}
proc drivers {net} {
  set names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend names [[$iterm getInst] getName]
    }
  }
  return $names
}
proc sweep {nets} {
  set work {}
  foreach net $nets {
    lappend work {*}[drivers $net]
  }
  while {[llength $work]} {
    set name [lindex $work end]
    set work [lrange $work 0 end-1]
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [is_kept $inst]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
        set loaded 1
      }
    }
    if {$loaded} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      touch $net
      if {![$iterm isOutputSignal]} {
        lappend inputs $net
      }
    }
    lappend ::removed $name
    odb::dbInst_destroy $inst
    foreach net $inputs {
      lappend work {*}[drivers $net]
    }
  }
}
sweep $losers

# Bridge the chain over each removed register and take it out with its cone
set bridged {}
foreach record $records {
  if {[lindex $record 0] ne "removed"} continue
  set inst [$block findInst [lindex $record 1]]
  set shift_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  set cone [list [[$inst findITerm D] getNet]]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      rewire $iterm $shift_in
    }
  }
  lappend removed [$inst getName]
  lappend bridged [$inst getName]
  odb::dbInst_destroy $inst
  sweep $cone
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
note "removed [llength $removed] cells that drive nothing, with [llength $bridged] registers bridged in their chains"

# Find where a module's start cells lie, for the new cells to keep within
proc module_of {name} {
  if {[string first $::prefix $name] == 0} {
    set name [string range $name [string length $::prefix] end]
  }
  return [expr {[string first . $name] < 0 ? "" : [lindex [split $name .] 0]}]
}
set module_boxes [dict create]
foreach inst [$block getInsts] {
  set module [module_of "$prefix[$inst getName]"]
  if {$module eq "" || [[$inst getMaster] getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  if {![dict exists $module_boxes $module]} {
    dict set module_boxes $module [list $x $y $x $y]
    continue
  }
  lassign [dict get $module_boxes $module] x0 y0 x1 y1
  dict set module_boxes $module [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
proc clamp {name point} {
  set module [module_of $name]
  if {![dict exists $::module_boxes $module]} {
    return $point
  }
  lassign [dict get $::module_boxes $module] x0 y0 x1 y1
  lassign $point x y
  return [list [expr {max($x0, min($x1, $x))}] [expr {max($y0, min($y1, $y))}]]
}
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
proc centre {points} {
  return [list [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]]
}

# Chain walks
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc successor {inst} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return $iterm
        }
        if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]] && ![$iterm isOutputSignal]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}
# Trace each scan chain from its scan_in port, through port buffers,
# flops, lockup latches and partitions, to its scan_out port. Each own flop
# gets its chain and its place in it.
proc chain_loads {net seen} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SI" && [string match SDF* $master]} {
      lappend found [list flop $inst QN]
    } elseif {$pin eq "D" && [string match DLL* $master]} {
      lappend found [list latch $inst Q]
    } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lappend found [list partition $inst "scan_out\[$index\]"]
    } elseif {$pin eq "A" && [regexp {^(BUF|INV|HB)} $master] && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      lappend found {*}[chain_loads [[$inst findITerm Y] getNet] $seen]
    }
  }
  return $found
}
proc trace_chains {} {
  set ::chain_flops [dict create]
  set ::chain_lists [dict create]
  set index 0
  while {[set port [$::block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
    set net [$port getNet]
    set flops {}
    set end ""
    for {set step 0} {$step < 100000} {incr step} {
      set hops [chain_loads $net [dict create]]
      if {[llength $hops] != 1} {
        error "eco: scan chain $index forks or stops after [llength $flops] own flops ([llength $hops] next elements on [$net getName])"
      }
      lassign [lindex $hops 0] kind element output
      if {$kind eq "port"} {
        set end $element
        break
      }
      if {$kind eq "flop"} {
        dict set ::chain_flops [$element getName] $index
        lappend flops [$element getName]
      }
      set net [[$element findITerm $output] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
      error "eco: scan chain $index ends at '$end'"
    }
    dict set ::chain_lists $index $flops
    incr index
  }
  if {!$index} {
    error "eco: no scan_in port"
  }
  return $index
}
# Find the free area of the rows in bins of 2.16 by 1.08 um, less the start
# cells and macros. Bins under a blockage take nothing, because the spine's
# east mouth is kept free for the nets into the east block by a soft
# blockage that the detailed placer does not see.
set dbu [[$db getTech] getDbUnitsPerMicron]
set bin_width [expr {round(2.16 * $dbu)}]
set bin_height [expr {round(1.08 * $dbu)}]
array set capacity {}
array set room {}
proc bins_over {box} {
  return [bins_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc bins_in {x_min y_min x_max y_max} {
  set keys {}
  set i0 [expr {$x_min / $::bin_width}]
  set i1 [expr {($x_max - 1) / $::bin_width}]
  set j0 [expr {$y_min / $::bin_height}]
  set j1 [expr {($y_max - 1) / $::bin_height}]
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      set x0 [expr {max($x_min, $i * $::bin_width)}]
      set x1 [expr {min($x_max, ($i + 1) * $::bin_width)}]
      set y0 [expr {max($y_min, $j * $::bin_height)}]
      set y1 [expr {min($y_max, ($j + 1) * $::bin_height)}]
      lappend keys "$i,$j" [expr {double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return $keys
}
foreach row [$block getRows] {
  foreach {key area} [bins_over [$row getBBox]] {
    set capacity($key) [expr {[info exists capacity($key)] ? $capacity($key) + $area : $area}]
  }
}
array set room [array get capacity]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  foreach {key area} [bins_over [$inst getBBox]] {
    if {[info exists room($key)]} {
      set room($key) [expr {$room($key) - $area}]
    }
  }
}
foreach blockage [$block getBlockages] {
  foreach {key area} [bins_over [$blockage getBBox]] {
    if {[info exists room($key)]} {
      set room($key) 0.0
    }
  }
}

# Fill the spine's last 32.4 um before its east mouth to at most 25% of its
# rows. Every net between the columns and the east block has come together
# there. At the spine's 45% the router found more nets than tracks at x 633
# um (run 021, trials 6 and 7); with no new cell there the selector's new
# cells stood east of the mouth and their inputs from the result stage
# crossed it, which left 71 violations (trial 8).
set spine_y0 [expr {[[$block getCoreArea] yMin] + round($::env(TOP_PARTITION_HEIGHT) * $dbu)}]
set spine_y1 [expr {$spine_y0 + round($::env(TOP_SPINE) * $dbu)}]
set approach [expr {round(32.4 * $dbu)}]
set approaches 0
array set approach_bins {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] < $spine_y0 - $dbu || [$box yMax] > $spine_y1 + $dbu} continue
  foreach {key area} [bins_in [expr {[$box xMin] - $approach}] [$box yMin] [$box xMin] [$box yMax]] {
    set approach_bins($key) 1
  }
  incr approaches
  note [format "new cells fill the spine from x %.3f to %.3f um, before its east mouth, to at most 25%%" \
    [expr {([$box xMin] - $approach) / double($dbu)}] [expr {[$box xMin] / double($dbu)}]]
}
if {$approaches != 1} {
  error "eco: found $approaches blockages in the spine, not its one east mouth"
}

# Fill a bin to at most 60% of its rows, and a bin on the spine, whose
# stage fences run full, to at most 45%
proc bin_fits {key area} {
  if {![info exists ::room($key)]} {
    return 0
  }
  set y [expr {([lindex [split $key ,] 1] + 0.5) * $::bin_height}]
  set share [expr {[info exists ::approach_bins($key)] ? 0.25 : $y > $::spine_y0 && $y < $::spine_y1 ? 0.45 : 0.6}]
  return [expr {$::capacity($key) - $::room($key) + $area <= $share * $::capacity($key)}]
}

# Find the nearest bin with room for an area, ring by ring round a point
proc free_bin {point area} {
  lassign $point x y
  set i0 [expr {$x / $::bin_width}]
  set j0 [expr {$y / $::bin_height}]
  for {set ring 0} {$ring < 200} {incr ring} {
    set best ""
    set best_distance 0
    for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
      for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
        if {max(abs($i - $i0), abs($j - $j0)) != $ring || ![bin_fits "$i,$j" $area]} continue
        set distance [expr {abs(($i + 0.5) * $::bin_width - $x) + abs(($j + 0.5) * $::bin_height - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best "$i,$j"
          set best_distance $distance
        }
      }
    }
    if {$best ne ""} {
      return $best
    }
  }
  error "eco: no free bin within 200 bins of $point"
}

# Find the median of the placed cells that a new cell connects to. Nets of
# over 30 pins pull no cell.
proc pull {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour getPlacementStatus] ne "NONE"} {
        lappend points [$neighbour getLocation]
      }
    }
  }
  return $points
}
proc anchors {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 30} continue
    foreach other [$net getITerms] {
      if {[dict exists $::start_status [[$other getInst] getName]]} {
        incr count
      }
    }
  }
  return $count
}

# Place each new cell in the free bin nearest the median of its placed
# neighbours, within its module's extent. Cells with the most start
# neighbours go first, so that cells among new cells follow placed ones, and
# each cell takes its bin's room, so that a cone spreads round its median
# rather than stacking on it.
set pending [lmap inst $added {list $inst [anchors $inst]}]
set pending [lsort -integer -decreasing -index 1 $pending]
set floating 0
while {[llength $pending]} {
  set progress 0
  set later {}
  foreach pair $pending {
    set inst [lindex $pair 0]
    set points [pull $inst]
    if {![llength $points]} {
      lappend later $pair
      continue
    }
    set target [clamp [$inst getName] [centre $points]]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set key [free_bin $target $area]
    lassign [split $key ,] i j
    set room($key) [expr {$room($key) - $area}]
    lassign $target x y
    set x [expr {max($i * $bin_width, min(($i + 1) * $bin_width - [$master getWidth], $x))}]
    set y [expr {$j * $bin_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr progress
  }
  if {!$progress} {
    foreach pair $later {
      set inst [lindex $pair 0]
      set module [module_of [$inst getName]]
      if {![dict exists $module_boxes $module]} {
        error "eco: [$inst getName] connects to nothing placed and has no module"
      }
      lassign [dict get $module_boxes $module] x0 y0 x1 y1
      $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
      $inst setPlacementStatus PLACED
      incr floating
    }
    break
  }
  set pending $later
}
if {$floating} {
  note "placed $floating new cells with no placed neighbour at their module's centre"
}

# Legalize the new cells with every start cell locked, then give the start
# cells back their own status. The repairs move cells to make room, start
# cells too, so those go back to their places first.
proc legalize {} {
  set locked {}
  set returned 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::start_status $name]} continue
    if {[$inst getLocation] ne [dict get $::start_place $name]} {
      $inst setLocation {*}[dict get $::start_place $name]
      incr returned
    }
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$returned} {
    note "legalize: $returned start cells that the repair moved put back"
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus [dict get $::start_status [$inst getName]]
  }
  set moved {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_place $name] && [$inst getLocation] ne [dict get $::start_place $name]} {
      lappend moved $name
    }
  }
  if {[llength $moved]} {
    error "eco: legalizing moved [llength $moved] start cells: [lrange $moved 0 9]"
  }
}
legalize
note "placed [llength $added] new cells, no start cell moved"

# Find the registers of a clock whose leaf is no gate's output, tracing each
# leaf up through the tree's buffers and inverters
set ungated [dict create]
proc leaf_is_free {net} {
  if {[dict exists $::ungated [$net getName]]} {
    return [dict get $::ungated [$net getName]]
  }
  set free 0
  set current $net
  for {set depth 0} {$depth < 40} {incr depth} {
    if {[llength [$current getBTerms]]} {
      set free 1
      break
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} break
    set current [[$driver findITerm A] getNet]
    if {$current eq "NULL"} break
  }
  dict set ::ungated [$net getName] $free
  return $free
}

# Clock each new flop from the leaf of the nearest start register of its
# clock whose leaf is no gate's. A leaf takes new sinks up to 28 in all, the
# load of the start tree's largest leaves, which meet the clock transition
# limit.
#
# Chain each new flop in front of the successor of the nearest own flop
# whose clock comes from the same clock port, so that no chain changes
# clock without a lockup latch. The chains keep their own flops within one
# of each other: a chain takes a new flop only while it holds fewer than the
# even share of all own flops (the remainder's chains one more). Each chain
# runs west to east, and a new flop stands at most 30 um west of the
# furthest flop ahead of it and of every flop after it, inside the
# floorplan check's 35 um. (Run 021, trial 12: chaining each new flop
# behind the register whose leaf it took left 461 to 514 own flops a chain.)
set leaf_limit 28
set chain_back [expr {round(30.0 * $dbu)}]
proc leaf_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
# The clock port behind a clock net, up through the tree's buffers,
# inverters and clock gates
set clock_roots [dict create]
proc clock_root {net} {
  set name [$net getName]
  if {[dict exists $::clock_roots $name]} {
    return [dict get $::clock_roots $name]
  }
  set root ""
  set current $net
  for {set depth 0} {$depth < 60} {incr depth} {
    set ports [$current getBTerms]
    if {[llength $ports]} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set current [[$driver findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set current [[$driver findITerm CLK] getNet]
    } else {
      break
    }
    if {$current eq "NULL"} break
  }
  dict set ::clock_roots $name $root
  return $root
}
# The centre of a cell's box
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Each flop's place in its chain, with the furthest x up to it and the
# least x from it on
proc chain_marks {index} {
  set names [dict get $::chain_lists $index]
  set xs [lmap name $names {lindex [centre_of [$::block findInst $name]] 0}]
  set ahead {}
  set furthest -1
  foreach x $xs {
    set furthest [expr {max($furthest, $x)}]
    lappend ahead $furthest
  }
  set behind {}
  set least [expr {1 << 40}]
  foreach x [lreverse $xs] {
    set least [expr {min($least, $x)}]
    lappend behind $least
  }
  set behind [lreverse $behind]
  set position 0
  foreach name $names {
    dict set ::chain_place $name [list $position [lindex $ahead $position] [lindex $behind $position]]
    incr position
  }
}
set chains [trace_chains]
set chain_place [dict create]
set chain_count [dict create]
dict for {index names} $chain_lists {
  chain_marks $index
  dict set chain_count $index [llength $names]
}
set own_total [expr {[dict size $chain_flops] + [llength $registers]}]
set chain_share [expr {$own_total / $chains}]
set chain_extra [expr {$own_total % $chains}]
note "[dict size $chain_flops] own flops in $chains chains ([lsort -integer -unique [dict values $chain_count]] a chain);\
  with the new flops each chain holds $chain_share, and $chain_extra chains one more"
proc chain_has_room {index} {
  set count [dict get $::chain_count $index]
  return [expr {$count < $::chain_share || ($count == $::chain_share && $::chain_extra > 0)}]
}
set sinks {}
set joins {}
set leaf_use [dict create]
foreach entry $registers {
  lassign $entry inst peers
  set here [$inst getLocation]
  set x [lindex [centre_of $inst] 0]
  # The leaf
  set ranked {}
  foreach peer $peers {
    set other [$block findInst $peer]
    if {$other eq "NULL" || ![dict exists $start_status $peer]} continue
    set clock [[$other findITerm CLK] getNet]
    if {$clock eq "NULL" || ![leaf_is_free $clock]} continue
    lappend ranked [list $other [distance $here [$other getLocation]]]
  }
  set leaf ""
  foreach pair [lsort -integer -index 1 $ranked] {
    set clock [[[lindex $pair 0] findITerm CLK] getNet]
    if {[leaf_sinks $clock] < $leaf_limit} {
      set leaf $clock
      set leaf_reach [lindex $pair 1]
      break
    }
  }
  if {$leaf eq ""} {
    error "eco: no free leaf of [$inst getName]'s clock with room among [llength $ranked] registers"
  }
  set root [clock_root $leaf]
  # The place in a chain
  set ranked {}
  dict for {name chain} $chain_flops {
    if {![chain_has_room $chain]} continue
    set other [$block findInst $name]
    lappend ranked [list $other [distance $here [$other getLocation]] $chain]
  }
  set chosen ""
  set refused [dict create clock 0 successor 0 order 0]
  foreach triple [lsort -integer -index 1 $ranked] {
    lassign $triple peer reach chain
    if {[clock_root [[$peer findITerm CLK] getNet]] ne $root} {
      dict incr refused clock
      continue
    }
    set next [successor $peer]
    lassign [dict get $chain_place [$peer getName]] position ahead
    set names [dict get $chain_lists $chain]
    if {$next eq "" || [[$next getInst] getName] ne [lindex $names [expr {$position + 1}]]} {
      dict incr refused successor
      continue
    }
    set behind [lindex [dict get $chain_place [lindex $names [expr {$position + 1}]]] 2]
    if {$x < $ahead - $chain_back || $behind < $x - $chain_back} {
      dict incr refused order
      continue
    }
    set chosen $peer
    break
  }
  if {$chosen eq ""} {
    error "eco: no own flop of a chain with room takes [$inst getName]; of [llength $ranked],\
      refused for another clock port, no successor or the chain's order: $refused"
  }
  dict incr leaf_use [$leaf getName]
  rewire [$inst findITerm CLK] $leaf
  rewire [$inst findITerm SE] [[$chosen findITerm SE] getNet]
  rewire [$inst findITerm SI] [$next getNet]
  rewire $next [[$inst findITerm QN] getNet]
  lappend sinks [$inst getName]
  if {[dict get $chain_count $chain] == $chain_share} {
    incr chain_extra -1
  }
  dict incr chain_count $chain
  dict set chain_flops [$inst getName] $chain
  dict set chain_lists $chain [linsert [dict get $chain_lists $chain] [expr {$position + 1}] [$inst getName]]
  chain_marks $chain
  lappend joins [format "%s on %s, %.1f um away; chain %d after %s before %s, %.1f um away" [$inst getName] \
    [$leaf getName] [expr {$leaf_reach / double($dbu)}] $chain [$chosen getName] [[$next getInst] getName] \
    [expr {$reach / double($dbu)}]]
}
set counts [lmap index [lsort -integer [dict keys $chain_count]] {dict get $chain_count $index}]
note "clocked [llength $sinks] new flops from [dict size $leaf_use] leaves; own flops a chain: $counts"
foreach line $joins {
  note "new flop $line"
}

# Repeat each new net whose loads lie over 200 um from its driver: a
# BUFx6f beside the driver, then one every 100 um along the wire's way (x
# first, along the spine, then y), up to 150 um from the far loads' centre.
# The last repeater drives the far loads; the near ones stay on the driver.
# (Run 022: left to the repairs, the verdict from the ingress to the event
# stage, about 550 um, took a chain of 20 BUFx2, BUFx3 and HB1 cells, 1.2 ns,
# and four rounds left setup between -127 and -204 ps.)
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_R]
if {$repeater_master eq "NULL"} {
  error "eco: no master BUFx6f_ASAP7_75t_R"
}
set repeater_area [expr {double([$repeater_master getWidth]) * [$repeater_master getHeight]}]
set repeater_pitch [expr {round(100.0 * $dbu)}]
set repeater_reach [expr {round(200.0 * $dbu)}]
set repeaters {}
set repeated {}
proc place_repeater {point} {
  set key [free_bin $point $::repeater_area]
  lassign [split $key ,] i j
  set ::room($key) [expr {$::room($key) - $::repeater_area}]
  lassign $point x y
  set x [expr {max($i * $::bin_width, min(($i + 1) * $::bin_width - [$::repeater_master getWidth], $x))}]
  return [list $x [expr {$j * $::bin_height}]]
}
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $start_nets $name] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq ""} continue
  set point [centre_of [$driver getInst]]
  set far {}
  foreach load $loads {
    if {[distance $point [centre_of [$load getInst]]] > $repeater_reach} {
      lappend far $load
    }
  }
  if {![llength $far]} continue
  set target [centre [lmap load $far {centre_of [$load getInst]}]]
  lappend repeated $name
  set current $net
  set first 1
  while {$first || [distance $point $target] > 1.5 * $repeater_pitch} {
    if {!$first} {
      lassign $point x y
      lassign $target tx ty
      set step $repeater_pitch
      if {abs($tx - $x) >= $step} {
        set x [expr {$x + ($tx > $x ? $step : -$step)}]
      } else {
        set step [expr {$step - abs($tx - $x)}]
        set x $tx
        set y [expr {abs($ty - $y) <= $step ? $ty : $y + ($ty > $y ? $step : -$step)}]
      }
      set point [list $x $y]
    }
    set first 0
    set inst [odb::dbInst_create $block $repeater_master "${prefix}repeater_[llength $repeaters]"]
    set out [odb::dbNet_create $block "${prefix}repeater_net_[llength $repeaters]"]
    rewire [$inst findITerm A] $current
    rewire [$inst findITerm Y] $out
    foreach load $far {
      rewire $load $out
    }
    $inst setLocation {*}[place_repeater $point]
    $inst setPlacementStatus PLACED
    lappend repeaters $inst
    lappend repeated [$out getName]
    set current $out
  }
}
legalize
note "[llength $repeaters] repeaters on the new nets whose loads lie over 200 um from their drivers"

# Drop the wires of every data net whose pins changed, and route the edits
# globally. Clock leaves that gained a sink keep their wires, and the
# detailed router joins the new pin to them.
proc drop_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  return $count
}
set dropped [drop_wires [dict keys $touched]]

# Keep the ECO's new nets that cross the die (the verdicts, the queue's head
# and its pop) on M4 and M5, off the clock's layers M6 and M7. Each mouth of
# the spine has its M6 tracks full with the start's nets, and two more wires
# there left a short that no further route mended (run 021, trial 9, x 102 um).
set crossing {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [dict exists $start_nets $name] || [$net getSigType] ne "SIGNAL"} continue
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > 200 * $dbu} {
    lappend crossing $name
  }
}
set crossing [lsort -unique [concat $crossing $repeated]]
if {[llength $crossing]} {
  eco_keep_layers $crossing M4-M5
}
note "[llength $crossing] new nets across more than 200 um or between repeaters kept to M4 and M5: [lsort $crossing]"
global_route -end_incremental
note "routed [dict size $touched] changed nets globally, [llength $sinks] new sinks on clock leaves, $dropped wires dropped"


# Route in detail, and stop a route that has not closed within 20 minutes.
# The router's last markers, where it finds more nets than tracks, go to its
# mending step, and then to a further call that goes on from these wires;
# each is counted again by a check of the wiring that routes nothing. The
# clock nets above the leaves are held as drawn while the router runs,
# because it moves any regular wire that is in the way of new ones, and can
# push the trunk off its layers; blockages beside them keep their rules'
# spacing, which the router does not keep from special wiring.
set ::relieved {}
proc route {stage {tries 2}} {
  set held [hold_wires [upper_clock_nets]]
  set keepouts [rule_keepouts $held]
  # Where an earlier route gave way, the wires that it laid there stay
  # clear of new blockages
  lassign [relieve_keepouts $keepouts $::relieved 3000] keepouts dropped
  note "$stage: [llength $held] clock nets above the leaves held as drawn, [llength $keepouts] blockages keep their rules' spacing, [format %.1f [expr {$dropped / 1000.0}]] um left out where earlier routes gave way"
  eco_detailed_route $::env(REPORTS_DIR)/eco_drc.rpt 1200
  set violations [route_violations]
  note "$stage: detailed route leaves $violations violations"
  for {set relief 0} {$relief <= 3} {incr relief} {
    if {$relief && $violations} {
      if {$violations > 400} break
      # Where the route does not close beside the held nets, their keep-outs
      # give way within 3 um of each marker, and the route goes on from its
      # wires; this and the detour step below take at most three turns
      set markers [marker_boxes $::env(REPORTS_DIR)/eco_drc.rpt]
      lappend ::relieved {*}$markers
      lassign [relieve_keepouts $keepouts $markers 3000] keepouts dropped
      note "$stage: keep-outs cut back within 3 um of the $violations markers, [format %.1f [expr {$dropped / 1000.0}]] um of blockage taken away"
      eco_detailed_route $::env(REPORTS_DIR)/eco_drc.rpt 600
      set violations [route_violations]
      note "$stage: a further detailed route leaves $violations violations"
    } elseif {$relief} {
      # A net that the router took far off its guides is routed again, with
      # the keep-outs given way over its guides
      set detours [detour_nets]
      if {![llength $detours]} break
      set boxes {}
      set names {}
      global_route -start_incremental
      foreach item $detours {
        lassign $item net box
        lappend names "[$net getName] ([format %.1f [expr {[[$net getWire] getLength] / 1000.0}]] um)"
        lappend boxes $box
        odb::dbWire_destroy [$net getWire]
      }
      lappend ::relieved {*}$boxes
      lassign [relieve_keepouts $keepouts $boxes 3000] keepouts dropped
      # New guides, since a wire taken up without them leaves its pins open
      global_route -end_incremental
      note "$stage: [llength $detours] nets routed far off their guides, routed again globally and in detail with [format %.1f [expr {$dropped / 1000.0}]] um of blockage taken away: [join $names {, }]"
      eco_detailed_route $::env(REPORTS_DIR)/eco_drc.rpt 600
      set violations [route_violations]
      note "$stage: a further detailed route leaves $violations violations"
    }
    for {set try 1} {$violations && $violations <= 60 && $try <= $tries} {incr try} {
      eco_finish_route
      eco_check_route $::env(REPORTS_DIR)/eco_drc.rpt
      set violations [route_violations]
      note "$stage: mending the last markers leaves $violations violations"
      if {!$violations} break
      eco_detailed_route $::env(REPORTS_DIR)/eco_drc.rpt 600
      set violations [route_violations]
      note "$stage: a further detailed route leaves $violations violations"
    }
  }
  if {!$violations} {
    set left [detour_nets]
    if {[llength $left]} {
      note "$stage: [llength $left] nets still routed far off their guides: [join [lmap item $left {[lindex $item 0] getName}] {, }]"
    }
  }
  release_wires $held $keepouts
  if {$violations} {
    write_db $::env(RESULTS_DIR)/eco_unrouted.odb
    note "$stage: wrote the unclosed route to $::env(RESULTS_DIR)/eco_unrouted.odb"
  }
  return $violations
}
proc route_violations {} {
  return [eco_route_violations $::env(REPORTS_DIR)/eco_drc.rpt]
}
# Stop where the route does not close, rather than repair on broken wires
if {[route "first route"]} {
  error "eco: the first detailed route leaves violations, see $::env(REPORTS_DIR)/eco_drc.rpt"
}

# Report the worst slacks and limit misses on extracted parasitics, with
# the worst paths kept in the reports. A layout is clean when it meets
# every limit and misses setup and hold by no more than the start layout.
proc worst {kind} {
  with_output_to_variable text { report_worst_slack -$kind -digits 1 }
  if {![regexp {worst slack (?:max |min )?(-?[\d.]+)} $text -> value]} {
    error "eco: unread slack: $text"
  }
  return $value
}
# Open the start nets of the pins that miss a limit to the repairs. The
# router detours start nets whose pins the ECO did not change round its new
# wires, and a long start net near its limit then misses it: net6410, from
# a BUFx4 to two buffers 42 and 52 um away, went from 63.7 to 94.4 um and
# read 123 ps at its far end against the limit of 90 (run 021, trial 12).
# The repair buffers such a net; its start cells stay as they are.
# Read the pins that miss a limit, each with its limit, its value and its
# net; a line that says VIOLATED and does not read so stops the stage
proc limit_misses {limits} {
  set misses {}
  foreach line [split $limits \n] {
    if {![string match *(VIOLATED)* $line]} continue
    if {![regexp {^\s*(\S+)\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+\s+\(VIOLATED\)} $line -> pin limit value]} {
      error "eco: unread limit miss: $line"
    }
    set cut [string last / $pin]
    if {$cut < 0} {
      set bterm [$::block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "eco: unread limit miss at $pin"
      }
      set net [$bterm getNet]
    } else {
      set inst [$::block findInst [string range $pin 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL"} {
        error "eco: unread limit miss at $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
    }
    lappend misses [list $pin $limit $value $net]
  }
  return $misses
}
proc open_limit_nets {limits} {
  set opened 0
  foreach miss [limit_misses $limits] {
    set net [lindex $miss 3]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![dict exists $::start_nets [$net getName]]} continue
    if {[lsearch -exact $::loaded_nets $net] < 0} {
      lappend ::loaded_nets $net
      incr opened
    }
  }
  return $opened
}
proc report_slack {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  set misses [regexp -all -line {VIOLATED} $limits]
  set ::last_limits $limits
  note "$stage: worst setup [worst max] ps, worst hold [worst min] ps, $misses limit misses"
  if {$misses && $misses <= 12} {
    note "$stage: limit misses at [join [lmap miss [limit_misses $limits] {
      format {%s %.1f} [lindex $miss 0] [lindex $miss 2]}] {, }]"
  }
  set opened [open_limit_nets $limits]
  if {$opened} {
    note "$stage: $opened start nets with a limit miss opened to the next repair"
  }
  set ::setup_met [expr {[worst max] >= 0.0}]
  set ::hold_met [expr {[worst min] >= 0.0}]
  set name [string map {{ } _ , {}} $stage]
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/eco_${name}_setup.rpt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $::env(REPORTS_DIR)/eco_${name}_hold.rpt
  return [expr {$misses == 0 && [worst max] >= min(0.0, $::start_setup) && [worst min] >= min(0.0, $::start_hold)}]
}

# Repair limits, setup and hold on the extracted routes with the margins of
# the base flow's repair after routing, and route what the repair changed.
# The global routes' estimates misjudge the unchanged layout (424 limit
# misses and paths a nanosecond short that the release meets), so the
# repairs wait for extracted parasitics.
set repairs {}
set known [dict create]
foreach inst [concat $added $repeaters] {
  dict set known [$inst getName] 1
}
# A round repairs setup or hold only while the last extraction misses it,
# so that a round after timing is met buffers the limit misses alone. (Run
# 021, trials 10 to 12: a third round's setup margin repair put cells in
# the spine's approach to its east mouth, and its route did not close.)
proc repair {stage {tries 2}} {
  set before [llength [$::block getInsts]]
  global_route -start_incremental
  foreach net $::loaded_nets {
    $net setDoNotTouch 0
  }
  repair_design -slew_margin 15 -cap_margin 10
  if {!$::setup_met} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_last_gasp
  }
  if {!$::hold_met} {
    repair_timing -hold -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 5}]
  }
  foreach net $::loaded_nets {
    $net setDoNotTouch 1
  }
  note "$stage: setup repair [expr {$::setup_met ? "left out, setup met" : "run"}],\
    hold repair [expr {$::hold_met ? "left out, hold met" : "run"}]"
  return [route_new_cells $stage $tries $before]
}
# Legalize a repair's new cells, route their nets, and return 1, or 0 where
# the repair changed nothing, or -1 where the route does not close
proc route_new_cells {stage tries before} {
  legalize
  set names {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::start_status $name] || [dict exists $::known $name]} continue
    dict set ::known $name 1
    lappend ::repairs $name
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend names [[$iterm getNet] getName]
        dict set ::touched [[$iterm getNet] getName] 1
      }
    }
  }
  drop_wires [lsort -unique $names]
  global_route -end_incremental
  set added [expr {[llength [$::block getInsts]] - $before}]
  note "$stage: repair added $added cells"
  if {!$added && ![llength $names]} {
    return 0
  }
  if {[route $stage $tries]} {
    return -1
  }
  return 1
}
# Hold every start cell, every clock net and every start net, so that the
# repairs size only the ECO's own cells and buffer only its new nets. The
# unchanged layout reads some picoseconds short of hold in this timer where
# sign-off passed it, on input paths too, and hold buffers there cost setup
# on start nets that the ECO had only rerouted.
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
  if {[$net getSigType] eq "CLOCK" || [dict exists $start_nets $name]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
note "held [llength $held] start cells and [llength $held_nets] nets for the repairs"

# Let the repairs buffer the start nets whose pins the ECO changed, since a
# copied cone takes its inputs from the drivers themselves, ahead of their
# buffers, and can add a long wire to a small register's output, and a new
# flop's scan input hangs on the net of a start flop on another leaf, whose
# hold only a buffer on that net mends. (Run 022: with these nets held, hold
# stayed at -11.5 ps on main_record[112] to read_pointer[2] through four
# rounds.)
set loaded_nets {}
foreach net $held_nets {
  if {[$net getSigType] ne "CLOCK" && [dict exists $touched [$net getName]]} {
    lappend loaded_nets $net
  }
}
note "[llength $loaded_nets] start nets with changed pins open to the repairs"
set clean [report_slack "first route"]
# A round that changes nothing ends the repairs, since the next would repeat
# it. A later round is a trial: where its route does not close after one
# call of the mending step, it is taken back, and the repairs end with the
# round before. (Run 022: a third round of 18 cells left 10 violations,
# which no mending step was given.) (Run 021,
# trials 11 and 12: trying such a round again with its new cells kept out of
# the spine's approach to its east mouth left 662 and 641 violations, and
# cost a route each time, so the retry is gone.)
# Once setup and hold are met, one round buffers the limit misses alone,
# and the sizing below takes what it leaves. (A second such round, for the
# start nets that the first opened, put buffers on the spine's approach to
# its east mouth and cost 42 ps of setup.)
# Take a trial round back, with the lists of the cells and nets that it added
proc take_back {saved} {
  eco_undo_trial
  lassign $saved ::known ::repairs ::touched ::relieved
}
set limits_round 0
for {set round 1} {!$clean && $round <= 5} {incr round} {
  if {$round == 1} {
    set result [repair "repair round 1"]
    if {$result < 0} {
      error "eco: repair round 1 leaves routing violations, see $::env(REPORTS_DIR)/eco_drc.rpt"
    }
  } else {
    if {$::setup_met && $::hold_met} {
      if {$limits_round} {
        note "repair round $round would buffer limit misses alone again, which the sizing below takes instead"
        break
      }
      set limits_round $round
      note "repair round $round buffers limit misses alone"
    }
    set saved [list $known $repairs $touched $::relieved]
    eco_begin_trial
    set result [repair "repair round $round" 1]
    if {$result < 0} {
      take_back $saved
      note "repair round $round taken back, so the repairs end with round [expr {$round - 1}]'s layout"
      break
    }
    eco_keep_trial
  }
  if {!$result} {
    note "repair round $round changed nothing, so the repairs end"
    break
  }
  set clean [report_slack "repair round $round"]
}

# Size up the drivers of the last limit misses, where the repairs have
# ended with some. A limits round that buffers puts its cells where the
# misses are, and the worst of them can lie on the spine's approach to its
# east mouth, where its route may not close and the round is taken back
# (run 022: 18 buffers there left 54 violations). A larger driver takes the
# same place, less one or two sites, and its nets keep their ways.
proc drive_of {name} {
  if {![regexp {^(.+?)(xp(\d+)|x(\d+)(p(\d+))?)(f?)_ASAP7_75t_(\w+)$} $name -> base - fraction whole - part fast flavour]} {
    return ""
  }
  if {$fraction ne ""} {
    set drive [expr {double("0.$fraction")}]
  } else {
    set drive [expr {$whole + ($part eq "" ? 0.0 : double("0.$part"))}]
  }
  return [list $base $flavour $drive]
}
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
proc larger_master {master factor} {
  set from [drive_of [$master getName]]
  if {$from eq ""} {
    return ""
  }
  lassign $from base flavour drive
  set best ""
  set best_drive 0
  set largest ""
  set largest_drive 0
  foreach lib [$::db getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      set to [drive_of $name]
      if {$to eq "" || [barred $name]} continue
      lassign $to other_base other_flavour other_drive
      if {$other_base ne $base || $other_flavour ne $flavour || $other_drive <= $drive} continue
      if {$other_drive >= $factor * $drive && ($best eq "" || $other_drive < $best_drive)} {
        set best $other
        set best_drive $other_drive
      }
      if {$other_drive > $largest_drive} {
        set largest $other
        set largest_drive $other_drive
      }
    }
  }
  return [expr {$best ne "" ? $best : $largest}]
}
# A start buffer that drives a start net over its limit, where the router
# took the net round the new wires, is sized where it stands, and only where
# the larger cell fits there without touching another cell, so that no start
# cell moves
proc fits_in_place {inst master} {
  set box [$inst getBBox]
  set x_min [$box xMin]
  set x_max [expr {$x_min + [$master getWidth]}]
  set y_min [$box yMin]
  set y_max [$box yMax]
  if {$x_max > [[$::block getCoreArea] xMax]} {
    return 0
  }
  foreach other [$::block getInsts] {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < $x_max && [$other_box xMax] > $x_min && [$other_box yMin] < $y_max && [$other_box yMax] > $y_min} {
      return 0
    }
  }
  return 1
}
# The driver's own cell in the fastest threshold flavour, where it has a
# slower one. The flavours' layouts differ in their threshold layers alone,
# so the pins and wires stay as they are and no route follows. (Run 030:
# load_slew17203, a BUFx3 in RVT at the spine's east mouth, drove
# eco1_u_selector._1249_/B2 at 94.2 ps in sign-off's timing, 75.1 ps in SLVT
# and 82.3 ps as a BUFx4; its sizing to BUFx8 left routes at the mouth that
# did not close, twice.)
proc faster_master {master} {
  set from [drive_of [$master getName]]
  if {$from eq ""} {
    return ""
  }
  lassign $from base flavour drive
  if {$flavour eq "SL"} {
    return ""
  }
  set name [regsub {_ASAP7_75t_\w+$} [$master getName] {_ASAP7_75t_SL}]
  set other [$::db findMaster $name]
  if {$other eq "NULL" || [barred $name] || [$other getWidth] != [$master getWidth]
      || [$other getHeight] != [$master getHeight]} {
    return ""
  }
  return $other
}
# The drivers of the last limit misses, each with its pin, limit and value
proc limit_drivers {limits} {
  set drivers {}
  set done [dict create]
  foreach miss [limit_misses $limits] {
    lassign $miss pin limit value net
    if {[string first / $pin] < 0 || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [dict exists $done [$driver getName]]} continue
    dict set done [$driver getName] 1
    lappend drivers [list $driver $pin $limit $value]
  }
  return $drivers
}
# Give the drivers of the last limit misses a faster flavour of their own
# cell where there is one (start cells only where they are buffers, as for
# sizing). This runs outside an incremental global route, whose end takes
# the wires off every net of a changed cell: run 030's trial 38 swapped
# three drivers inside one, and their six nets were left without wires.
# Returns the drivers that changed.
proc swap_limit_drivers {limits stage} {
  set swapped {}
  foreach entry [limit_drivers $limits] {
    lassign $entry driver pin limit value
    set start [dict exists $::start_status [$driver getName]]
    set faster [faster_master [$driver getMaster]]
    if {$faster eq "" || ($start && ![regexp {^BUF} [[$driver getMaster] getName]])} continue
    set old [[$driver getMaster] getName]
    $driver setDoNotTouch 0
    $driver swapMaster $faster
    $driver setDoNotTouch $start
    if {[$driver getMaster] ne $faster} {
      error "eco: [$driver getName] could not become [$faster getName]"
    }
    foreach iterm [$driver getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] eq "NULL"} {
        error "eco: [$net getName] lost its wires when [$driver getName] became [$faster getName]"
      }
    }
    note "$stage: [$driver getName] from $old to [$faster getName], for $pin at $value against $limit"
    lappend swapped $driver
  }
  return $swapped
}
# Size up the drivers of the last limit misses. Returns the drivers that
# changed.
proc size_limit_drivers {limits stage} {
  set sized {}
  foreach entry [limit_drivers $limits] {
    lassign $entry driver pin limit value
    set start [dict exists $::start_status [$driver getName]]
    set master [larger_master [$driver getMaster] [expr {2.0 * $value / $limit}]]
    if {$start && ($master eq "" || ![regexp {^BUF} [[$driver getMaster] getName]] || ![fits_in_place $driver $master])} {
      note "$stage: $pin misses its limit on a net that a start cell drives, [$driver getName]; left as it is"
      continue
    }
    if {$master eq ""} {
      note "$stage: no larger cell for [$driver getName] ([[$driver getMaster] getName])"
      continue
    }
    set old [[$driver getMaster] getName]
    $driver setDoNotTouch 0
    set replaced [replace_cell [$driver getName] [$master getName]]
    $driver setDoNotTouch $start
    if {!$replaced} {
      note "$stage: [$driver getName] could not become [$master getName]"
      continue
    }
    note "$stage: [$driver getName] from $old to [$master getName], for $pin at $value against $limit"
    lappend sized $driver
  }
  return $sized
}
# One sizing pass: where a driver has a faster flavour, swap it and route
# nothing; otherwise size the drivers, route what changed as a trial, and
# take it back where the route does not close. Returns 1 where it kept a
# changed layout.
proc sizing_pass {stage} {
  global known repairs touched
  if {[llength [swap_limit_drivers $::last_limits $stage]]} {
    set ::clean [report_slack $stage]
    return 1
  }
  set saved [list $known $repairs $touched $::relieved]
  eco_begin_trial
  global_route -start_incremental
  set sized [size_limit_drivers $::last_limits $stage]
  if {![llength $sized]} {
    global_route -end_incremental
    eco_keep_trial
    return 0
  }
  legalize
  set names {}
  foreach inst $sized {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend names [[$iterm getNet] getName]
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  drop_wires [lsort -unique $names]
  global_route -end_incremental
  if {[route $stage 1]} {
    take_back $saved
    note "$stage taken back, so the layout is the one before it"
    return 0
  }
  eco_keep_trial
  set ::clean [report_slack $stage]
  return 1
}
# Size in passes while limit misses are left and a pass sizes something:
# a pass's routes can lengthen other nets near the misses (run 029: after
# one pass, the repairs' buffers load_slew16928 and load_slew17500 at the
# spine's east mouth drove 47 and 66 um of wire and read 99 and 95 ps
# against 90, and no later step sized them)
proc sizing_passes {label most} {
  for {set pass 1} {$pass <= $most && [llength [limit_misses $::last_limits]]} {incr pass} {
    if {![sizing_pass [expr {$pass == 1 ? $label : "$label $pass"}]]} break
  }
}
if {!$clean} {
  sizing_passes "sizing" 3
}

# Buffer the start nets that still miss a limit, with every other signal
# net held. Their drivers are start cells, whose rows can be too full to
# size them in place.
proc start_nets_round {stage nets} {
  set before [llength [$::block getInsts]]
  global_route -start_incremental
  set closed {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch] || [lsearch -exact $nets $net] >= 0} continue
    $net setDoNotTouch 1
    lappend closed $net
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  repair_design -slew_margin 15 -cap_margin 10
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach net $closed {
    $net setDoNotTouch 0
  }
  return [route_new_cells $stage 1 $before]
}
# Buffer the start nets that still miss a limit, as a trial that is taken
# back where its route does not close, or where setup, hold or the count of
# limit misses gets worse
set missing {}
foreach miss [limit_misses $::last_limits] {
  set net [lindex $miss 3]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [dict exists $start_nets [$net getName]] && [lsearch -exact $missing $net] < 0} {
    lappend missing $net
  }
}
if {[llength $missing]} {
  set saved [list $known $repairs $touched $::relieved]
  set before_setup [worst max]
  set before_hold [worst min]
  set before_misses [llength [limit_misses $::last_limits]]
  eco_begin_trial
  set result [start_nets_round "start nets" $missing]
  if {$result > 0} {
    set clean [report_slack "start nets"]
  }
  if {$result < 0 || ($result > 0 && ([worst max] < min(0.0, $before_setup) || [worst min] < min(0.0, $before_hold)
      || [llength [limit_misses $::last_limits]] >= $before_misses))} {
    take_back $saved
    set clean [report_slack "start nets taken back"]
  } else {
    eco_keep_trial
  }
}

# Size the drivers of what the start nets' round leaves
if {[llength [limit_misses $::last_limits]]} {
  sizing_passes "last sizing" 2
}

# Repair antennas, and route again while that adds cells
set rounds 0
while {[check_antennas] && $rounds < 3} {
  incr rounds
  global_route -start_incremental
  repair_antennas
  legalize
  global_route -end_incremental
  if {[route "antenna round $rounds"]} {
    error "eco: antenna round $rounds leaves routing violations, see $::env(REPORTS_DIR)/eco_drc.rpt"
  }
}
set antennas [check_antennas]
note "antennas: $antennas nets after $rounds repair rounds"
report_slack "final"
set misses [eco_routing_misses]
note "routing rules: [llength $misses] nets miss theirs[expr {[llength $misses] ? ": $misses" : ""}]"

# Give the held cells and nets back, and hold the test ports again
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
hold_test_ports

# Fill the rows and connect the supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect

# Count what changed against the start
set removed_cells {}
set resized {}
set moved {}
dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend removed_cells $name
    continue
  }
  if {[[$inst getMaster] getName] ne [dict get $start_master $name]} {
    lappend resized $name
  }
  if {[$inst getLocation] ne [dict get $start_place $name]} {
    lappend moved $name
  }
}
set new_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $start_status [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    incr new_cells
  }
}
set moved_clock {}
dict for {name print} $start_clock_wires {
  if {[wire_print [$block findNet $name]] ne $print} {
    lappend moved_clock $name
  }
}
note "clock wires: [llength $moved_clock] of [dict size $start_clock_wires] clock nets with wires changed\
  (new sinks join [dict size $leaf_use] of them): [lsort $moved_clock]"
note "summary: $new_cells cells added ([llength $added] from the patch, [llength $repeaters] repeaters, [llength $repairs] by repair),\
  [llength $removed_cells] removed,\
  [llength $resized] resized, [llength $moved] moved, [dict size $touched] nets rerouted, [llength $sinks] new flops"

# Write the cells that the frozen placement and clock tree must except
set channel [open $::env(ECO_EXCEPT) w]
puts $channel "# removed"
foreach name [lsort $removed_cells] {
  puts $channel $name
}
puts $channel "# new sinks"
foreach name [lsort $sinks] {
  puts $channel $name
}
close $channel

write_db $::env(RESULTS_DIR)/6_1_fill.odb
note "wrote $::env(RESULTS_DIR)/6_1_fill.odb"
close $::summary
