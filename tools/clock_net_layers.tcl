# Clock layers of the tree's upper nets

# The router keeps its clock layer range only on clock nets that reach no
# clock pin, so a net from a buffer to clock gates would route on any layer.
# Give every clock net that drives no register or macro directly the grade's
# clock layers by name.
set block [ord::get_db_block]
set layers $::env(MPRE_MIN_CLOCK_LAYER)-$::env(MPRE_MAX_CLOCK_LAYER)
set upper {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
      set leaf 1
      break
    }
  }
  if {$loads && !$leaf} {
    lappend upper [$net getName]
  }
}
if {![llength $upper]} {
  error "clock_net_layers: no clock net above the leaves"
}
set_net_routing -layers $layers [get_nets $upper]
puts "clock_net_layers: [llength $upper] clock nets above the leaves kept on $layers"
