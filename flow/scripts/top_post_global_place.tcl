# After the top's global placement

set hook_dir [file dirname [info script]]
set reports $::env(MPRE_REPORTS)

source $hook_dir/top_scan_stitch.tcl

# Buffer the long nets across the die (test, reset and enable fan-outs, the
# spine's ends) before any timing is read
estimate_parasitics -placement
repair_design

# Size and buffer the setup paths once, so that the placed timing shows what
# the floorplan and the RTL leave, not the cells' first sizes
repair_timing -setup -skip_last_gasp

set check_stage place
source $hook_dir/check_constraints.tcl

# Time the placed top; the partitions are timed through their models, setup
# at the slow corner and hold at the fast one
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} \
  -digits 1 > $reports/placed_paths.txt
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/placed_ends.txt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $reports/placed_hold_paths.txt
with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
with_output_to_variable setup_total { report_tns -max -digits 1 }
with_output_to_variable hold_worst { report_worst_slack -min -digits 1 }
with_output_to_variable area { report_design_area }
set handle [open $reports/placed_slack.txt w]
puts $handle "setup [string trim $setup_worst]"
puts $handle "setup [string trim $setup_total]"
puts $handle "hold [string trim $hold_worst]"
puts $handle [string trim $area]
close $handle

# Keep the placed design as DEF for the checks and the early sign-off run
write_def $reports/placed.def
puts "top_post_global_place: wrote $reports/placed.def"
