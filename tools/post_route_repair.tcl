# Repair on the routed design

set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Read the functional constraints again on extracted parasitics, so that the
# port budgets follow the routed tree as at sign-off. With the budgets of the
# tree stage, setup on port paths read 19 ps better than sign-off's.
extract_parasitics -ext_model_file $::env(RCX_RULES) -selective -for_timing
set ::clock_tree_built 1
read_sdc $::env(MPRE_SDC_FUNC)
if {[info exists ::env(MPRE_SDC_AFTER_SWAP)]} {
  source $::env(MPRE_SDC_AFTER_SWAP)
}
set_propagated_clock [all_clocks]

# Free the test ports, whose trees the timer leaves out under case analysis
if {[info exists ::env(MPRE_TEST_NETS_TCL)]} {
  source $::env(MPRE_TEST_NETS_TCL)
  free_test_ports
}

# Hold the clock tree's cells in place, as after the tree, and repair with
# margins against sign-off's extraction on run 008's routed top: slews read
# up to 15% low on all pins near the limit but three on long spine nets (up
# to 29%, which want repeaters rather than margin), net loads at most 8% low
# on 99% of the nets over 10 fF, and hold at most 5 ps high at the fast corner.
source $::env(MPRE_CLOCK_CELLS_TCL)
set clock_cells [hold_clock_cells]
repair_routed_timing -rounds 8 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 5}] -design_args {-slew_margin 15 -cap_margin 10} \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
release_clock_cells $clock_cells

if {[info exists ::env(MPRE_TEST_NETS_TCL)]} {
  hold_test_ports
}
