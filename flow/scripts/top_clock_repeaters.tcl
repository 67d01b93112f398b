# Repeaters on long clock wires of the trees

# The tree builder can leave a buffer by its root and run one long wire to
# a far clock gate: an 89 um wire to one gate reached 51.9 ps at SS in
# sign-off's extraction, near the grade's clock limit. Give every buffer or
# gate input above the leaves that lies further than the trees' reach from
# its driver a repeater halfway, before the pads are sized. A repeater on
# the latest group's path adds to the insertion delay, so the reach is no
# shorter than the transition needs. The trunk and the root feeds are laid
# to the reach already, and the leaf nets are the tree builder's own.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set longest [expr {$::env(TOP_TREE_WIRE_REACH) * $dbu}]
set added 0
for {set round 1} {$round <= 3} {incr round} {
  set repairs {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getName] in $::mpre_trunk_nets} continue
    if {[regexp {^clock_(column|root_feed)_} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] x y
    set far {}
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
      lassign [[$iterm getInst] getLocation] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $longest} {
        lappend far $iterm
      }
    }
    if {!$leaf && [llength $far]} {
      lappend repairs [list $x $y $far]
      puts "top_clock_repeaters: [$net getName] from [[$driver getInst] getName] to [llength $far] far loads"
    }
  }
  if {![llength $repairs]} break

  # Put each repeater halfway between the driver and its far loads
  foreach repair $repairs {
    lassign $repair x y far
    set load_x 0.0
    set load_y 0.0
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] far_x far_y
      set load_x [expr {$load_x + $far_x / double([llength $far])}]
      set load_y [expr {$load_y + $far_y / double([llength $far])}]
    }
    set pins [lmap iterm $far { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
    set repeater [insert_buffer -buffer_cell $::env(TOP_ROOT_BUFFER) -load_pins $pins \
      -location [list [expr {($x + $load_x) / 2.0 / $dbu}] [expr {($y + $load_y) / 2.0 / $dbu}]] \
      -buffer_name clock_repeater_ -net_name clock_repeater_net_]
    [[[$block findInst [get_full_name $repeater]] findITerm Y] getNet] setSigType CLOCK
    incr added
  }
  puts "top_clock_repeaters: round $round, [llength $repairs] clock nets with a load over [expr {$longest / $dbu}] um away"
}
if {[llength $repairs]} {
  error "top_clock_repeaters: [llength $repairs] clock nets still have a load over [expr {$longest / $dbu}] um away"
}
puts "top_clock_repeaters: $added repeaters, no buffer or gate input above the leaves over [expr {$longest / $dbu}] um from its driver"
