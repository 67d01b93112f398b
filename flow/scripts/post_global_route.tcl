# After global routing

set hook_dir [file dirname [info script]]
set reports $::env(MPRE_REPORTS)

# Report the globally routed timing and the clock tree
estimate_parasitics -global_routing
source $hook_dir/clock_report.tcl
clock_report $reports/grt
