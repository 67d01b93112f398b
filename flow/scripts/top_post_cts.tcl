# After the top's clock tree

set hook_dir [file dirname [info script]]

# Even out the trees below the roots and the clock gates against each other,
# then pad the top's own trees to the partitions' leaves, before any repair
source $::env(MPRE_CLOCK_EVEN_TCL)
source $hook_dir/top_clock_pads.tcl

source $hook_dir/post_cts.tcl
