# Repair on the routed design

# Repair setup, hold and the slew and load limits on extracted parasitics,
# routing again what changes. Global routing takes no repair at the top, so
# this is where the routed wires are first timed.
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing -rounds 8 -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args "-ext_model_file $::env(RCX_RULES)"
