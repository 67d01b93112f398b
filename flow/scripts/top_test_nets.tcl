# Test port nets for repair

# scan_en and test_mode are held at 0 by case analysis in the functional
# constraints, and the flow's timer then reads the slews of their trees far
# too low (50 ps where sign-off reads 251 ps), so no repair mends them.
# Free both for the repairs and cut every path from them instead: each mode
# holds them constant, so no path from them is timed at sign-off, but the
# slew and load limits of their trees are checked in both modes.
proc free_test_ports {} {
  set ports [get_ports {scan_en test_mode}]
  unset_case_analysis $ports
  set_false_path -from $ports
  puts "top_test_nets: scan_en and test_mode free, paths from them cut"
}

# Hold them at 0 again, as the functional constraints do
proc hold_test_ports {} {
  set ports [get_ports {scan_en test_mode}]
  unset_path_exceptions -from $ports
  set_case_analysis 0 $ports
  puts "top_test_nets: scan_en and test_mode held at 0"
}
