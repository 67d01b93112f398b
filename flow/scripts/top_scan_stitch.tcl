# Top scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(MPRE_SCAN_CHAINS)
set tail_pass [$block findInst $::env(TOP_SCAN_TAIL_PASS)]
if {$tail_pass eq "NULL"} {
  error "top_scan_stitch: no partition $::env(TOP_SCAN_TAIL_PASS)"
}

# Find the clock port behind a clock pin, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "top_scan_stitch: [[$iterm getInst] getName] has an unconnected clock"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      error "top_scan_stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "top_scan_stitch: the clock of [[$iterm getInst] getName] passes $master"
    }
  }
}

# Collect the top's own scan flops by clock, with their placed centres
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set port [clock_port [$inst findITerm CLK]]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set main_clock $::env(TOP_SCAN_MAIN_CLOCK)
if {![dict exists $domains $main_clock]} {
  error "top_scan_stitch: no scan flop on $main_clock"
}
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
  puts "top_scan_stitch: [llength $flops] scan flops on $port"
}

# Order flops in a snake over thin vertical strips from the west edge, south
# to north and back, since the die is wide and the chains run along it
set core [$block getCoreArea]
proc snake {flops core strips} {
  set width [expr {double([$core dx]) / $strips}]
  set columns [lrepeat $strips {}]
  foreach flop $flops {
    set strip [expr {int(([lindex $flop 1] - [$core xMin]) / $width)}]
    set strip [expr {max(0, min($strips - 1, $strip))}]
    lset columns $strip [concat [lindex $columns $strip] [list $flop]]
  }
  set ordered {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set direction [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -integer -index 2 $direction [lindex $columns $strip]]
  }
  return $ordered
}

# Keep synchronizer first stages off both ends of a segment, where a chain
# would start or end on them
proc keep_off_ends {members} {
  set count [llength $members]
  if {$count < 3} {
    return $members
  }
  foreach end [list 0 [expr {$count - 1}]] inner [list 1 [expr {$count - 2}]] {
    if {[string match $::env(TOP_SCAN_SYNC_FIRST) [[lindex $members $end 0] getName]]} {
      set moved [lindex $members $end]
      lset members $end [lindex $members $inner]
      lset members $inner $moved
    }
  }
  return $members
}

# Cut the main clock's flops into one segment a chain. The other clocks'
# flops end chain 0, behind a lockup latch, and count towards its length.
set others {}
dict for {port flops} $domains {
  if {$port ne $main_clock} {
    lappend others $port [keep_off_ends [snake $flops $core 4]]
  }
}
set other_count [expr {$total - [llength [dict get $domains $main_clock]]}]
set main [snake [dict get $domains $main_clock] $core [expr {4 * $chains}]]
set target [expr {double($total) / $chains}]
set segments {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {int(round(($chain + 1) * $target)) - $other_count}]
  lappend segments [keep_off_ends [lrange $main $start [expr {$end - 1}]]]
  set start $end
}

# Find a port's net
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "top_scan_stitch: no port $name"
  }
  return [$bterm getNet]
}

# Chain one list of flops from a source net, and return the last QN net
proc chain_flops {source members} {
  foreach flop $members {
    set inst [lindex $flop 0]
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $source
    set source [[$inst findITerm QN] getNet]
  }
  return $source
}

set lockup_master [$db findMaster $::env(TOP_SCAN_LOCKUP)]
if {$lockup_master eq "NULL"} {
  error "top_scan_stitch: no lockup latch $::env(TOP_SCAN_LOCKUP)"
}
set stitched 0
for {set chain 0} {$chain < $chains} {incr chain} {

  # Take the last partition's chain output off its net, which leads to the
  # scan output, so that every partition input keeps the RTL's connection
  set tail [$tail_pass findITerm "scan_out\[$chain\]"]
  set out_net [$tail getNet]
  if {$out_net eq "NULL"} {
    error "top_scan_stitch: [$tail_pass getName]/scan_out\[$chain\] is unconnected"
  }
  set source [odb::dbNet_create $block scan_top_in_$chain]
  $tail disconnect
  $tail connect $source

  # Follow the partitions with the segment's flops
  set members [lindex $segments $chain]
  set source [chain_flops $source $members]
  incr stitched [llength $members]
  puts "top_scan_stitch: chain $chain with [llength $members] flops on $main_clock behind [$tail_pass getName]"

  # End chain 0 with the other clocks' flops, behind a lockup latch on the
  # main clock, which holds the last bit for half a cycle
  if {$chain == 0} {
    foreach {port members} $others {
      set last [lindex [lindex $segments $chain] end]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$port]
      $latch setLocation [lindex $last 1] [lindex $last 2]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [port_net $block $main_clock]
      set source [odb::dbNet_create $block scan_lockup_${port}_q]
      [$latch findITerm Q] connect $source
      set source [chain_flops $source $members]
      incr stitched [llength $members]
      puts "top_scan_stitch: chain 0 ends with a lockup latch and [llength $members] flops on $port"
    }
  }

  # Hand the loads of the old net, the scan output or its buffer, to the
  # chain's last output
  foreach iterm [$out_net getITerms] {
    $iterm disconnect
    $iterm connect $source
  }
  foreach bterm [$out_net getBTerms] {
    $bterm disconnect
    $bterm connect $source
  }
  odb::dbNet_destroy $out_net
}
if {$stitched != $total} {
  error "top_scan_stitch: stitched $stitched of $total scan flops"
}
puts "top_scan_stitch: $stitched flops in $chains chains behind the partitions' chains"
