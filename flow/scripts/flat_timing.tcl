# Flat timing of inlet_mpre

proc stop {message} {
  puts "flat_timing: $message"
  exit 1
}

# Return the files of an input, all of which must be readable
proc need {what files} {
  if {![llength $files]} {
    stop "no $what given"
  }
  foreach file $files {
    if {![file readable $file]} {
      stop "$what missing: $file"
    }
  }
  return $files
}

proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_list {items} {
  return "\[[join $items {, }]\]"
}

# Turn a list of keys and JSON values into an object
proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "{[join $fields {, }]}"
}

# Format a time in ps; the timer gives 1e30 where nothing is timed
proc ps {value} {
  if {![string is double -strict $value] || abs($value) >= 1e29} {
    return null
  }
  return [format %.1f $value]
}

# Name the level that holds a pin or an instance: a partition instance or the top
proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::instances} {
    return $head
  }
  return top
}

set task $::env(FLAT_TASK)
if {$task ni {timing clock}} {
  stop "unknown task $task"
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set instances $::env(FLAT_INSTANCES)
puts "flat_timing: $task, mode $mode, corner $corner"

# Check every input before reading any
set tech_lef [need "technology LEF" $::env(FLAT_TECH_LEF)]
set lefs [need LEF $::env(FLAT_LEFS)]
set libs [need Liberty $::env(FLAT_LIBS)]
set top_netlist [need "top netlist" $::env(FLAT_TOP_NETLIST)]
set pass_netlist [need "partition netlist" $::env(FLAT_PASS_NETLIST)]
set top_spef [need "top SPEF" $::env(FLAT_TOP_SPEF)]
set pass_spef [need "partition SPEF" $::env(FLAT_PASS_SPEF)]
set sdc [need SDC $::env(FLAT_SDC)]
set pass_grade [need "partition grade" $::env(FLAT_PASS_GRADE)]

# Read one corner's cells and macros
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef $lefs {
  read_lef $lef
}

# Link the top with the partition's netlist in place of its model
read_verilog $top_netlist
read_verilog $pass_netlist
link_design -no_black_boxes -hier inlet_mpre

# Check that every partition instance is there, linked to the partition's
# netlist; the link names each copy of the module after its instance
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || ![get_property $cell is_hierarchical] || ![string match mpre_pass* [get_property $cell ref_name]]} {
    stop "$instance is not a partition instance of $top_netlist"
  }
}

# Check that every cell with signal pins has a timing view
set cells 0
set untimed {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} continue
  incr cells
  if {[get_property $cell liberty_cell] ni {"" NULL}} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend untimed "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $untimed]} {
  stop "[llength $untimed] cells have no Liberty view, such as [join [lrange $untimed 0 4] {, }]"
}
puts "flat_timing: linked $cells cells, partitions [join $instances { }]"

# Count the loads of a driver's net over every level; report_net follows
# the net through the partition's ports, where get_fanout stops
proc load_count {driver} {
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    return 0
  }
  with_output_to_variable text {
    report_net $net
  }
  if {![regexp {Number of loads: (\d+)} $text -> count]} {
    return -1
  }
  return $count
}

# List the loaded nets without parasitics whose driver lies at one of the
# given levels, with the partly annotated ones too if asked; a driver with
# no load has no wire to extract and is left out
proc unannotated_drivers {levels partly} {
  with_output_to_variable annotation {
    report_parasitic_annotation -report_unannotated
  }
  set found {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} continue
    if {![string match " *" $line] || ($section ne "" && !$partly)} continue
    set name [string trim $line]
    if {[level_of $name] ni $levels} continue
    set driver [get_pins -quiet $name]
    if {$driver eq ""} {
      set driver [get_ports -quiet $name]
    }
    if {$driver ne "" && [load_count $driver] == 0} continue
    lappend found $name
  }
  return $found
}

# Annotate the top and check its own drivers first: once a partition's
# side of a boundary net is annotated, the timer no longer reports a top
# side that the top's SPEF lacks. Until then a net into a partition is
# only partly annotated, so those are left to the second check.
read_spef $top_spef
set unannotated [unannotated_drivers top 0]
if {[llength $unannotated]} {
  stop "[llength $unannotated] loaded nets of the top lack parasitics, such as [join [lrange $unannotated 0 9] {, }]"
}

# Annotate each partition by its instance path, then check every level
foreach instance $instances {
  read_spef -path $instance $pass_spef
}
set unannotated [unannotated_drivers [concat top $instances] 1]
if {[llength $unannotated]} {
  stop "[llength $unannotated] loaded nets lack parasitics, such as [join [lrange $unannotated 0 9] {, }]"
}
puts "flat_timing: every loaded net is annotated"

# Read the mode's constraints from the project's root, behind a built tree
set ::clock_tree_built 1
source $sdc

# The partition's SRAM views are typical-only like the top's, but the top's
# constraints know them only through the partition's model: its grade adds
# their derates, and repeats the global ones unchanged
source $pass_grade
set_propagated_clock [all_clocks]
puts "flat_timing: constraints read from $sdc"

# Summarize the worst paths of one kind, with the levels that each passes
proc worst_paths {delay count} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
  set rows {}
  set details {}
  foreach end [lrange $ends 0 [expr {$count - 1}]] {
    set levels {}
    foreach point [get_property $end points] {
      set level [level_of [get_full_name [get_property $point pin]]]
      if {[lindex $levels end] ne $level} {
        lappend levels $level
      }
    }
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    lappend rows [list [get_property $end slack] $start $finish [join $levels " > "] [expr {[llength [lsort -unique $levels]] > 1}]]
    with_output_to_variable text {
      report_checks -path_delay $delay -to [get_property $end endpoint] -format full_clock_expanded \
        -fields {slew capacitance} -digits 1
    }
    lappend details $text
  }
  return [list $rows $details]
}

proc failing_endpoints {delay} {
  set failing {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
    if {[get_property $end slack] < 0} {
      dict set failing [get_full_name [get_property $end endpoint]] 1
    }
  }
  return [dict size $failing]
}

proc path_json {row} {
  lassign $row slack start finish levels crossing
  return [json_object [list slack_ps [ps $slack] startpoint [json_string $start] endpoint [json_string $finish] \
    levels [json_string $levels] crosses_boundary [expr {$crossing ? "true" : "false"}]]]
}

proc path_table {handle title rows details} {
  puts $handle "\n$title\n"
  puts $handle [format "%10s  %-8s  %s" "slack ps" boundary "path (levels)"]
  foreach row $rows {
    lassign $row slack start finish levels crossing
    puts $handle [format "%10s  %-8s  %s -> %s (%s)" [ps $slack] [expr {$crossing ? "crosses" : ""}] $start $finish $levels]
  }
  foreach text $details {
    puts $handle $text
  }
}

if {$task eq "timing"} {
  # Gather the slack figures and the worst paths of each kind
  set setup_worst [worst_slack -max]
  set setup_total [total_negative_slack -max]
  set setup_failing [failing_endpoints max]
  set hold_worst [worst_slack -min]
  set hold_total [total_negative_slack -min]
  set hold_failing [failing_endpoints min]
  lassign [worst_paths max 5] setup_rows setup_details
  lassign [worst_paths min 5] hold_rows hold_details

  # Write the report and the figures
  set handle [open $out.txt w]
  puts $handle "Flat timing of inlet_mpre, mode $mode, corner $corner\n"
  puts $handle "Top: $top_netlist, $top_spef"
  puts $handle "Partitions [join $instances { }]: $pass_netlist, $pass_spef\n"
  puts $handle [format "%-6s  %12s  %12s  %18s" check "worst ps" "total ps" "failing endpoints"]
  puts $handle [format "%-6s  %12s  %12s  %18d" setup [ps $setup_worst] [ps $setup_total] $setup_failing]
  puts $handle [format "%-6s  %12s  %12s  %18d" hold [ps $hold_worst] [ps $hold_total] $hold_failing]
  path_table $handle "Worst setup paths" $setup_rows $setup_details
  path_table $handle "Worst hold paths" $hold_rows $hold_details
  close $handle

  set handle [open $out.json w]
  puts $handle [json_object [list mode [json_string $mode] corner [json_string $corner] \
    setup_worst_ps [ps $setup_worst] setup_total_ps [ps $setup_total] setup_failing_endpoints $setup_failing \
    hold_worst_ps [ps $hold_worst] hold_total_ps [ps $hold_total] hold_failing_endpoints $hold_failing \
    worst_setup_paths [json_list [lmap row $setup_rows { path_json $row }]] \
    worst_hold_paths [json_list [lmap row $hold_rows { path_json $row }]]]]
  close $handle
  puts [format "flat_timing: setup worst %s ps, total %s ps, %d failing; hold worst %s ps, %d failing" \
    [ps $setup_worst] [ps $setup_total] $setup_failing [ps $hold_worst] $hold_failing]

  # Fail on a violation only now that the figures are written
  if {$setup_failing || $hold_failing} {
    puts "flat_timing: failed, $setup_failing setup and $hold_failing hold endpoints with negative slack in $mode at $corner"
    exit 1
  }
  exit 0
}

# Collect the clock arrival at every register of each clock, late and early,
# and the latest one at each level
set skew_target $::env(FLAT_SKEW_TARGET)
set missed {}
set clock_figures {}
set handle [open $out.txt w]
puts $handle "Flat clock arrival of inlet_mpre, mode $mode, corner $corner, with derates"
foreach {name target} $::env(FLAT_LATENCY_TARGETS) {
  set late {}
  set early_min 1e30
  set deepest {}
  set unclocked {}
  foreach pin [all_registers -clock [get_clocks $name] -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    set full_name [get_full_name $pin]
    if {![string is double -strict $arrival]} {
      lappend unclocked $full_name
      continue
    }
    lappend late [list $arrival $full_name]
    set early_min [expr {min($early_min, [get_property $pin arrival_min_rise])}]
    set level [level_of $full_name]
    if {![dict exists $deepest $level] || $arrival > [lindex [dict get $deepest $level] 0]} {
      dict set deepest $level [list $arrival $full_name]
    }
  }
  if {![llength $late]} {
    stop "no register is clocked by $name"
  }
  if {[llength $unclocked]} {
    stop "[llength $unclocked] registers get no rising edge of $name, such as [join [lrange $unclocked 0 4] {, }]"
  }

  # Judge insertion delay and skew over all registers, partitions included
  set late [lsort -real -index 0 $late]
  lassign [lindex $late end] latest latest_pin
  lassign [lindex $late 0] earliest earliest_pin
  set skew [expr {$latest - $earliest}]
  if {$latest > $target} {
    lappend missed "$name insertion delay [ps $latest] ps over $target"
  }
  if {$skew > $skew_target} {
    lappend missed "$name skew [ps $skew] ps over $skew_target"
  }
  puts $handle "\nClock $name, [llength $late] registers\n"
  puts $handle [format "%-28s  %9s  %9s  %s" figure ps "limit ps" register]
  puts $handle [format "%-28s  %9s  %9s  %s" "insertion delay (latest)" [ps $latest] $target $latest_pin]
  puts $handle [format "%-28s  %9s  %9s  %s" "earliest" [ps $earliest] "" $earliest_pin]
  puts $handle [format "%-28s  %9s  %9s" "skew" [ps $skew] $skew_target]
  puts $handle [format "%-28s  %9s" "earliest early arrival" [ps $early_min]]
  set figures [list registers [llength $late] insertion_delay_ps [ps $latest] insertion_target_ps $target \
    latest_register [json_string $latest_pin] earliest_ps [ps $earliest] earliest_register [json_string $earliest_pin] \
    skew_ps [ps $skew] skew_target_ps $skew_target earliest_early_ps [ps $early_min]]

  # Split the insertion delay at each partition's clock pin
  set split {}
  foreach instance $instances {
    if {![dict exists $deepest $instance]} continue
    if {![llength $split]} {
      puts $handle [format "\n%-9s  %11s  %13s  %9s  %s" partition "clk pin ps" "latest in ps" "inside ps" register]
    }
    set entry [get_property [get_pins $instance/clk] arrival_max_rise]
    lassign [dict get $deepest $instance] inside inside_pin
    puts $handle [format "%-9s  %11s  %13s  %9s  %s" $instance [ps $entry] [ps $inside] [ps [expr {$inside - $entry}]] $inside_pin]
    lappend split $instance [json_object [list clk_pin_ps [ps $entry] latest_ps [ps $inside] inside_ps [ps [expr {$inside - $entry}]]]]
  }
  if {[llength $split] && [dict exists $deepest top]} {
    lassign [dict get $deepest top] top_latest top_pin
    puts $handle [format "%-9s  %11s  %13s  %9s  %s" top "" [ps $top_latest] "" $top_pin]
    lappend figures top_latest_ps [ps $top_latest]
  }
  lappend figures partitions [json_object $split]
  lappend clock_figures $name [json_object $figures]
  puts "flat_timing: $name insertion delay [ps $latest] ps (limit $target), skew [ps $skew] ps (limit $skew_target), [llength $late] registers"
}

# Write the figures before judging them
if {[llength $missed]} {
  puts $handle ""
}
foreach miss $missed {
  puts $handle "missed: $miss"
}
close $handle
set handle [open $out.json w]
puts $handle [json_object [list mode [json_string $mode] corner [json_string $corner] \
  clocks [json_object $clock_figures] missed [json_list [lmap miss $missed { json_string $miss }]]]]
close $handle
if {[llength $missed]} {
  puts "flat_timing: missed [join $missed {; }]"
  exit 1
}
puts "flat_timing: every clock limit met"
exit 0
