# Timing views of a level

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set design $::env(VIEW_DESIGN)
file mkdir $out

# Read one corner only, so that no other corner's delays leak into the model
read_lef $::env(VIEW_TECH_LEF)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
read_sdc $::env(VIEW_SDC)
puts "views: $design at the $corner corner from [file tail $::env(VIEW_DB)]"

# Apply the long-life grade before the model is written. The timer puts the
# derates into the setup and hold arcs alone and leaves the delay arcs to the
# reader's own derates, so the grade is counted once at the next level.
source $::env(VIEW_GRADE_SDC)

# Read the routed parasitics with the tree propagated, so that every arc and
# the clock pin's insertion delay hold the level's own tree. A placed
# database has no tree: its wires are estimated and its clock kept ideal,
# with no source latency in the arcs.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
  report_parasitic_annotation
} else {
  source $::env(VIEW_WIRE_RC)
  estimate_parasitics -placement
  set_clock_latency -source 0 [all_clocks]
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "views: wrote $out/${design}_$corner.lib"

# Write the abstract once, with the slow corner
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: wrote $out/$design.lef"
}

# Write the partition tree's insertion delay at the slow corner, from an
# ideal edge at the clock pin, for the top to pad its own registers to
if {$corner eq "slow" && [info exists ::env(VIEW_CLOCK_FILE)] && [info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  set total 0.0
  set count 0
  set latest 0.0
  set earliest 1e9
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    set total [expr {$total + $arrival}]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
    incr count
  }
  if {!$count} {
    error "views: no register clock pin"
  }
  set handle [open $::env(VIEW_CLOCK_FILE) w]
  puts $handle "# Insertion delay of the partition's tree at the slow corner with the grade's derates, in ps"
  puts $handle [format "PARTITION_CLOCK_MEAN := %.1f" [expr {$total / $count}]]
  puts $handle [format "PARTITION_CLOCK_LATEST := %.1f" $latest]
  puts $handle [format "PARTITION_CLOCK_EARLIEST := %.1f" $earliest]
  close $handle
  puts [format "views: %d registers, insertion delay %.1f to %.1f ps, mean %.1f ps" $count $earliest $latest [expr {$total / $count}]]
}
