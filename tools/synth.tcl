# Synthesis with gatesyn

# Read the run's settings from the make include
proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "synth: $name is not set"
  }
  return [string trim $::env($name)]
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out
puts "synth: $top into $out"

set_thread_count [setting SYNTH_THREADS]

# Read the slow corner of every flavour, macros last so that the cells set the units
read_lef [setting SYNTH_TECH_LEF]
read_lef {*}[setting SYNTH_CELL_LEFS] {*}[setting SYNTH_MACRO_LEFS]
read_liberty -dont_use [setting SYNTH_DONT_USE] {*}[setting SYNTH_CELL_LIBS] {*}[setting SYNTH_MACRO_LIBS]

# Price leakage so that the fastest flavour stays a minority
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE]]

# Keep registers as written, uninverted, so that scan swap and equivalence pair them by name
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

set_tie_cells -per_port

# Optionally optimise across module borders and then group the cells back
# into their modules, so that the flat netlist names every cell by its
# module's path and the floorplan can fence a module's logic with its registers
set module_names [expr {[info exists ::env(SYNTH_MODULE_NAMES)] && $::env(SYNTH_MODULE_NAMES) eq "1"}]
if {$module_names} {
  set_keep_hierarchy -all -across
}

# Read the design and the functional constraints; hardened blocks stay
# instances and are timed by their views
set box_options {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    lappend box_options -blackbox $box
  }
}
read_rtl -top $top -include [setting SYNTH_INCLUDE] {*}$box_options {*}[setting SYNTH_SOURCES]
foreach folder [setting SYNTH_SDC_DIRS] {
  lappend sdc_options -read_dir $folder
}
read_sdc {*}$sdc_options [setting SYNTH_SDC]

# Keep every instantiated clock gate, enabled or not
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
puts "synth: keeping [llength $gates] clock gates"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the reset synchronizers' test selects as instantiated
set selects [concat [get_cells -hierarchical -quiet -filter "ref_name =~ AO22x1_ASAP7_75t_R"] \
  [get_cells -hierarchical -quiet -filter "ref_name =~ INVx1_ASAP7_75t_R"]]
puts "synth: keeping [llength $selects] instantiated reset select cells"
if {[llength $selects]} {
  set_dont_touch $selects
}

synthesize -effort [setting SYNTH_EFFORT]

# Write the netlist and the reports
report_results > $out/synth_results.txt
report_cell_usage -flat > $out/synth_cell_usage.txt
report_design_area > $out/synth_area.txt
report_checks -path_count 5 > $out/synth_paths.txt
write_register_record -flat $out/synth_registers.tsv
if {$module_names} {
  write_netlist -flat -paths $out/synth.v
} else {
  write_netlist -flat $out/synth.v
}
puts "synth: wrote $out/synth.v"
