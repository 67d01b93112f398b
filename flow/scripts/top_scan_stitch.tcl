# Top scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]
set chains $::env(MPRE_SCAN_CHAINS)
set main_clock $::env(TOP_SCAN_MAIN_CLOCK)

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

# Collect the top's own scan flops by clock, with their placed centres, and
# the partitions, which are the blocks with scan pins
set domains [dict create]
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match SDFH* [$master getName]]} {
    set port [clock_port [$inst findITerm CLK]]
    dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {[$master isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    set pin [[$inst findITerm "scan_in\[0\]"] getBBox]
    lappend partitions [list $inst [$pin xMin] [$box yMin]]
  }
}
if {![dict exists $domains $main_clock]} {
  error "top_scan_stitch: no scan flop on $main_clock"
}
set total 0
dict for {port flops} $domains {
  incr total [llength $flops]
  puts "top_scan_stitch: [llength $flops] scan flops on $port"
}

# Group the partitions into columns by the x of their scan inputs, west to
# east, the south partition first
set columns {}
set breaks {}
foreach partition [lsort -integer -index 1 $partitions] {
  if {[llength $breaks] && [lindex $partition 1] - [lindex $breaks end] < 1000} {
    lset columns end [concat [lindex $columns end] [list $partition]]
  } else {
    lappend columns [list $partition]
    lappend breaks [lindex $partition 1]
  }
}
if {[llength $partitions] == 0} {
  error "top_scan_stitch: no partition with scan pins"
}
set column_names {}
foreach column $columns {
  set names {}
  foreach partition [lsort -integer -index 2 $column] {
    lappend names [[lindex $partition 0] getName]
  }
  lappend column_names $names
}
puts "top_scan_stitch: partition columns west to east: [join $column_names {, }]"

# Order flops in a snake over thin vertical strips from the west edge, south
# to north and back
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

# Give each flop the stage of the chain it lies in: 0 west of the first
# column's scan inputs, and one more past each column
proc stage_of {x breaks} {
  set stage 0
  foreach break $breaks {
    if {$x >= $break} {
      incr stage
    }
  }
  return $stage
}

# Keep synchronizer first stages off both ends of a segment
proc keep_off_ends {members} {
  set count [llength $members]
  set first_stage $::env(TOP_SCAN_SYNC_FIRST)
  foreach end [list 0 [expr {$count - 1}]] inner [list 1 [expr {$count - 2}]] {
    if {$count == 0 || ![string match $first_stage [[lindex $members $end 0] getName]]} continue
    if {$count < 3} {
      error "top_scan_stitch: a segment of $count flops ends on [[lindex $members $end 0] getName]"
    }
    set moved [lindex $members $end]
    lset members $end [lindex $members $inner]
    lset members $inner $moved
  }
  return $members
}

# Order the main clock's flops stage by stage and cut them into one run a
# chain. The other clocks' flops start chain 0 and count towards its length.
set strips [expr {4 * $chains}]
set by_stage [lrepeat [expr {[llength $breaks] + 1}] {}]
foreach flop [dict get $domains $main_clock] {
  set stage [stage_of [lindex $flop 1] $breaks]
  lset by_stage $stage [concat [lindex $by_stage $stage] [list $flop]]
}
set main {}
foreach flops $by_stage {
  lappend main {*}[snake $flops $core $strips]
}
set other_count [expr {$total - [llength $main]}]
set target [expr {double($total) / $chains}]
set runs {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {int(round(($chain + 1) * $target)) - $other_count}]
  lappend runs [lrange $main $start [expr {$end - 1}]]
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

# Chain one partition's chain from a source net, and return its output net
proc chain_partition {block source inst chain} {
  [$inst findITerm "scan_in\[$chain\]"] connect $source
  set net [odb::dbNet_create $block scan_[$inst getName]_out_$chain]
  [$inst findITerm "scan_out\[$chain\]"] connect $net
  return $net
}

set lockup_master [$db findMaster $::env(TOP_SCAN_LOCKUP)]
if {$lockup_master eq "NULL"} {
  error "top_scan_stitch: no lockup latch $::env(TOP_SCAN_LOCKUP)"
}
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {

  # Find where the RTL's series of partitions, from u_pass0 in the east
  # column, meets the scan ports or their buffers
  set inputs {}
  set outputs {}
  foreach partition $partitions {
    set inst [lindex $partition 0]
    lappend inputs [[$inst findITerm "scan_in\[$chain\]"] getNet]
    lappend outputs [[$inst findITerm "scan_out\[$chain\]"] getNet]
  }
  set heads [lmap net $inputs {expr {$net in $outputs ? [continue] : $net}}]
  set tails [lmap net $outputs {expr {$net in $inputs ? [continue] : $net}}]
  if {[llength $heads] != 1 || [llength $tails] != 1 || "NULL" in [concat $heads $tails]} {
    error "top_scan_stitch: chain $chain does not run once through every partition"
  }
  set head [lindex $heads 0]
  set tail [lindex $tails 0]

  # Take the partitions' chain pins off that series and drop the nets
  # between them
  foreach partition $partitions {
    set inst [lindex $partition 0]
    foreach name [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
      set iterm [$inst findITerm $name]
      set net [$iterm getNet]
      $iterm disconnect
      if {$net ne $head && $net ne $tail && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }

  # Start chain 0 with the other clocks' flops, each clock's ended by a
  # lockup latch on that clock, open while it is low, which holds the last
  # bit until the next clock's flops have sampled it
  set source $head
  set order [list "scan_in\[$chain\]"]
  set own 0
  if {$chain == 0} {
    dict for {port flops} $domains {
      if {$port eq $main_clock} continue
      set members [keep_off_ends [snake $flops $core 4]]
      set source [chain_flops $source $members]
      set last [lindex $members end]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$port]
      $latch setLocation [lindex $last 1] [lindex $last 2]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect [port_net $block $port]
      set source [odb::dbNet_create $block scan_lockup_${port}_q]
      [$latch findITerm Q] connect $source
      lappend order "[llength $members] $port" [$latch getName]
      incr own [llength $members]
    }
  }

  # Walk the die from the west edge: this chain's flops of each stage, then
  # the column's partitions, and the east block's flops last
  set run [lindex $runs $chain]
  for {set stage 0} {$stage <= [llength $breaks]} {incr stage} {
    set members {}
    foreach flop $run {
      if {[stage_of [lindex $flop 1] $breaks] == $stage} {
        lappend members $flop
      }
    }
    if {[llength $members]} {
      set members [keep_off_ends $members]
      set source [chain_flops $source $members]
      lappend order "[llength $members] $main_clock"
      incr own [llength $members]
    }
    if {$stage < [llength $breaks]} {
      foreach name [lindex $column_names $stage] {
        set source [chain_partition $block $source [$block findInst $name] $chain]
        lappend order $name
      }
    }
  }

  # Hand the loads of the old tail net, the scan output or its buffer, to
  # the chain's last net
  foreach iterm [$tail getITerms] {
    $iterm disconnect
    $iterm connect $source
  }
  foreach bterm [$tail getBTerms] {
    $bterm disconnect
    $bterm connect $source
  }
  odb::dbNet_destroy $tail
  lappend order "scan_out\[$chain\]"
  incr stitched $own
  lappend lengths $own
  puts "top_scan_stitch: chain $chain: $own own flops: [join $order { > }]"
}
if {$stitched != $total} {
  error "top_scan_stitch: stitched $stitched of $total scan flops"
}
puts "top_scan_stitch: $stitched flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] own flops, with [llength $partitions] partitions in each"
