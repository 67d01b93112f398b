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

# Hold the tree's cells where they are while the repair's buffers are
# legalized. Hold buffers crowding round a clock gate otherwise pushed its
# pads and tree buffers away, which made its registers 110 ps late.
source $hook_dir/clock_cells.tcl
set clock_cells [hold_clock_cells]
detailed_placement
release_clock_cells $clock_cells
puts "post_cts: [llength $clock_cells] clock cells held in place while legalizing"
check_placement -verbose

# Report the tree: latency and skew at the slow corner, and the clock nets
estimate_parasitics -placement
source $hook_dir/clock_report.tcl
clock_report $reports/cts

set check_stage cts
source $hook_dir/check_constraints.tcl
write_def $reports/cts.def
puts "post_cts: wrote $reports/cts.def"
