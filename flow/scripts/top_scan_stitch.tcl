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
# the partitions, the blocks with scan pins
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
    lappend partitions $inst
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

# Cut thin vertical strips from the west edge, and split each strip's flops
# by height into one share a chain, so that every chain sweeps the die from
# west to east. Shares follow each chain's quota, with the rounding carried
# from strip to strip.
set core [$block getCoreArea]
set strips [expr {4 * $chains}]
set width [expr {double([$core dx]) / $strips}]
proc strip_of {flop core width strips} {
  set strip [expr {int(([lindex $flop 1] - [$core xMin]) / $width)}]
  return [expr {max(0, min($strips - 1, $strip))}]
}

# Give chain 0 fewer of the main clock's flops for the other clocks' flops
# that it carries
set main [dict get $domains $main_clock]
set other_count [expr {$total - [llength $main]}]
set quotas {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {int(round(($chain + 1) * double($total) / $chains)) - $other_count}]
  lappend quotas [expr {$end - $start}]
  set start $end
}

set by_strip [lrepeat $strips {}]
foreach flop $main {
  set strip [strip_of $flop $core $width $strips]
  lset by_strip $strip [concat [lindex $by_strip $strip] [list $flop]]
}
set runs [lrepeat $chains {}]
set carry [lrepeat $chains 0.0]
for {set strip 0} {$strip < $strips} {incr strip} {
  set members [lsort -integer -index 2 [lindex $by_strip $strip]]
  set count [llength $members]

  # Size each chain's share, the leftover flops to the largest remainders
  set sizes {}
  set remainders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ideal [expr {[lindex $quotas $chain] * double($count) / [llength $main] + [lindex $carry $chain]}]
    set size [expr {max(0, int(floor($ideal)))}]
    lappend sizes $size
    lappend remainders [list $chain [expr {$ideal - $size}]]
  }
  set leftover [expr {$count - [tcl::mathop::+ {*}$sizes]}]
  foreach pair [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$leftover - 1}]] {
    set chain [lindex $pair 0]
    lset sizes $chain [expr {[lindex $sizes $chain] + 1}]
  }
  for {set chain 0} {$chain < $chains} {incr chain} {
    set ideal [expr {[lindex $quotas $chain] * double($count) / [llength $main] + [lindex $carry $chain]}]
    lset carry $chain [expr {$ideal - [lindex $sizes $chain]}]
  }

  # Hand out the shares south to north, each walked up and down in turn
  set first 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set share [lrange $members $first [expr {$first + [lindex $sizes $chain] - 1}]]
    if {$strip % 2} {
      set share [lreverse $share]
    }
    lset runs $chain [concat [lindex $runs $chain] $share]
    incr first [lindex $sizes $chain]
  }
}

# Order a few flops in a snake over the same strips, south to north and back
proc snake {flops core width strips} {
  set keyed {}
  foreach flop $flops {
    set strip [strip_of $flop $core $width $strips]
    set height [expr {$strip % 2 ? -[lindex $flop 2] : [lindex $flop 2]}]
    lappend keyed [list $strip $height $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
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

# Put a lockup latch on a clock at a flop's place, and return its output net
proc lockup {block master source clock flop} {
  set latch [odb::dbInst_create $block $master scan_lockup_$clock]
  $latch setLocation [lindex $flop 1] [lindex $flop 2]
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $source
  [$latch findITerm CLK] connect [port_net $block $clock]
  set output [odb::dbNet_create $block scan_lockup_${clock}_q]
  [$latch findITerm Q] connect $output
  return $output
}

set lockup_master [$db findMaster $::env(TOP_SCAN_LOCKUP)]
if {$lockup_master eq "NULL"} {
  error "top_scan_stitch: no lockup latch $::env(TOP_SCAN_LOCKUP)"
}
set micron [$block getDbUnitsPerMicron]
set stitched 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {

  # Find the end of the RTL's series of partitions, the one whose chain
  # output leads to the scan output or its buffer, and take it off that net.
  # Every partition input keeps its connection from the RTL.
  set inputs {}
  foreach partition $partitions {
    lappend inputs [[$partition findITerm "scan_in\[$chain\]"] getNet]
  }
  set tails {}
  foreach partition $partitions {
    set net [[$partition findITerm "scan_out\[$chain\]"] getNet]
    if {$net ne "NULL" && $net ni $inputs} {
      lappend tails $partition $net
    }
  }
  if {[llength $tails] != 2} {
    error "top_scan_stitch: chain $chain has no single last partition"
  }
  lassign $tails tail_pass out_net

  # Name the series from its first partition, for the report
  set series {}
  set outputs [lmap partition $partitions {[$partition findITerm "scan_out\[$chain\]"] getNet}]
  set next [lsearch -all -inline -not -exact [lmap net $inputs {expr {$net in $outputs ? "" : $net}}] ""]
  while {[llength $series] < [llength $partitions] && [llength $next] == 1} {
    set index [lsearch -exact $inputs [lindex $next 0]]
    if {$index < 0} break
    set partition [lindex $partitions $index]
    lappend series [$partition getName]
    set next [list [[$partition findITerm "scan_out\[$chain\]"] getNet]]
  }

  set tail [$tail_pass findITerm "scan_out\[$chain\]"]
  set source [odb::dbNet_create $block scan_top_in_$chain]
  $tail disconnect
  $tail connect $source
  set order [concat [list "scan_in\[$chain\]"] $series]

  # Take chain 0 through the other clocks' flops first, each behind a
  # lockup latch on the clock that launches into it, open while that clock
  # is low, which holds the last bit for half a cycle
  set own 0
  if {$chain == 0} {
    set clock $main_clock
    dict for {port flops} $domains {
      if {$port eq $main_clock} continue
      set members [keep_off_ends [snake $flops $core $width $strips]]
      set source [lockup $block $lockup_master $source $clock [lindex $members 0]]
      set source [chain_flops $source $members]
      lappend order scan_lockup_$clock "[llength $members] on $port"
      incr own [llength $members]
      set clock $port
    }
    if {$clock ne $main_clock} {
      set source [lockup $block $lockup_master $source $clock [lindex $members end]]
      lappend order scan_lockup_$clock
    }
  }

  # Follow with the chain's sweep from west to east
  set members [keep_off_ends [lindex $runs $chain]]
  set source [chain_flops $source $members]
  incr own [llength $members]
  set west [format %.1f [expr {double([lindex $members 0 1]) / $micron}]]
  set east [format %.1f [expr {double([lindex $members end 1]) / $micron}]]
  lappend order "[llength $members] on $main_clock from x $west to $east um"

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
  lappend order "scan_out\[$chain\]"
  incr stitched $own
  lappend lengths $own
  puts "top_scan_stitch: chain $chain: $own own flops: [join $order { > }]"
}
if {$stitched != $total} {
  error "top_scan_stitch: stitched $stitched of $total scan flops"
}
puts "top_scan_stitch: $stitched flops in $chains chains of [tcl::mathfunc::min {*}$lengths] to\
  [tcl::mathfunc::max {*}$lengths] own flops behind the partitions"
