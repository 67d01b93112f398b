# After the top's clock tree

set hook_dir [file dirname [info script]]

# Break long tree wires, then pad the top's own trees to the partitions'
# leaves before any repair
source $hook_dir/top_clock_repeaters.tcl
source $hook_dir/top_clock_pads.tcl

source $hook_dir/post_cts.tcl

# Route the trunk at the least width with five times the least spacing on
# the grade's clock layers. Sign-off's extraction gives a wide trunk the
# resistance of a least-width wire, so width buys nothing there, while the
# spacing takes the neighbours' coupling off the trunk's edges.
set layers $::env(MPRE_MIN_CLOCK_LAYER):$::env(MPRE_MAX_CLOCK_LAYER)
create_ndr -name clock_trunk -width "$layers 0.032" -spacing "$layers 0.16"
foreach trunk_net $::mpre_trunk_nets {
  assign_ndr -ndr clock_trunk -net $trunk_net
}
