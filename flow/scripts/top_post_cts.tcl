# After the top's clock tree

set hook_dir [file dirname [info script]]

# Pad the top's own trees to the partitions' leaves before any repair
source $hook_dir/top_clock_pads.tcl

source $hook_dir/post_cts.tcl

# Route the trunk wide on the grade's clock layers. The width must be in the
# width table of M6 and M7 (0.032, 0.16, 0.288 um and up), or the router
# draws the wire at the least width. 0.072 um is the least spacing of a wide
# wire.
set layers $::env(MPRE_MIN_CLOCK_LAYER):$::env(MPRE_MAX_CLOCK_LAYER)
create_ndr -name clock_trunk -width "$layers 0.16" -spacing "$layers 0.072"
foreach trunk_net $::mpre_trunk_nets {
  assign_ndr -ndr clock_trunk -net $trunk_net
}
