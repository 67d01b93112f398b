# After the top's clock tree

set hook_dir [file dirname [info script]]

# Pad the top's own trees to the partitions' leaves before any repair
source $hook_dir/top_clock_pads.tcl

source $hook_dir/post_cts.tcl
