# After the clock tree

set hook_dir [file dirname [info script]]
set reports $::env(MPRE_REPORTS)

# Read the functional constraints again with the tree built, so that the
# port budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(MPRE_SDC_FUNC)
if {[info exists ::env(MPRE_SDC_AFTER_SWAP)]} {
  source $::env(MPRE_SDC_AFTER_SWAP)
}
set_propagated_clock [all_clocks]

# Repair setup and hold against the tree
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the tree: latency and skew at the slow corner, and the clock nets
estimate_parasitics -placement
source $hook_dir/clock_report.tcl
clock_report $reports/cts

set check_stage cts
source $hook_dir/check_constraints.tcl
write_def $reports/cts.def
puts "post_cts: wrote $reports/cts.def"
