# Repair on the routed design

# Repair setup, hold and the slew and load limits on extracted parasitics,
# routing again what changes. Global routing takes no repair at the top, so
# this is where the routed wires are first timed.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
#
# Sign-off's extraction read about ten times as many slew misses as this
# repair's own and port hold at the fast corner 15 ps worse, so the repair
# keeps 30% of every slew limit and 15 ps more hold in hand.
repair_routed_timing -rounds 8 -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin [expr {$::env(HOLD_SLACK_MARGIN) + 15}] -design_args {-slew_margin 30 -cap_margin 20} \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
