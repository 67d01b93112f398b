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
if {$task ni {timing clock transition}} {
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

if {$task eq "transition"} {
  set corner_names {slow SS typical TT fast FF}
  if {![dict exists $corner_names $corner]} {
    stop "unknown corner $corner"
  }
  set corner_name [dict get $corner_names $corner]

  # Read a level's clock transition limit from its grade settings
  proc grade_clock_limit {file} {
    need "grade settings" $file
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set limit ""
    foreach line $lines {
      if {[regexp {^\s*(#.*)?$} $line]} continue
      if {![regexp {^(\w+) := (\S+)$} $line -> name value]} {
        stop "unparsed line in $file: $line"
      }
      if {$name eq "GRADE_CLOCK_TRANSITION_PS"} {
        set limit $value
      }
    }
    if {![string is double -strict $limit] || $limit <= 0} {
      stop "$file gives no clock transition limit"
    }
    return $limit
  }
  set limits [dict create top [grade_clock_limit $::env(FLAT_TOP_GRADE_LIMITS)] \
    partition [grade_clock_limit $::env(FLAT_PASS_GRADE_LIMITS)]]

  # Name the stage of a clock pin: by the cell's name, then by the net's,
  # then by the cell that drives the net. The clock scripts name a root's net
  # clock_local_* and a gate root's clock_gate_local_*.
  set cell_classes {
    clock_root_repeater_* repeater
    clock_repeater_* repeater
    clock_gate_root_* {gate root}
    clock_root_* root
    clock_trunk_* trunk
    clock_tap_* tap
    clock_pad_* pad
    clock_store_* store
    clkbuf_* tree
  }
  set net_classes {
    clock_root_feed_* repeater
    clock_repeater_net_* repeater
    clock_trunk_net_* trunk
    clock_column_* tap
    clock_gate_local_* {gate root}
    clock_local_* root
    clock_pad_net_* pad
    clock_store_net_* store
    clknet_* tree
  }
  proc cell_class {cell} {
    if {$cell eq ""} {
      return ""
    }
    if {[string match ICG* [get_property $cell ref_name]]} {
      return gate
    }
    set name [get_full_name $cell]
    foreach {pattern class} $::cell_classes {
      if {[string match $pattern $name]} {
        return $class
      }
    }
    return ""
  }
  proc pin_class {pin net driver} {
    if {[level_of [get_full_name $pin]] ne "top"} {
      return partition
    }
    if {[get_property $pin is_port]} {
      return pin
    }
    set class [cell_class [get_cells -quiet -of_objects $pin]]
    if {$class ne ""} {
      return $class
    }
    foreach {pattern class} $::net_classes {
      if {[string match $pattern $net]} {
        return $class
      }
    }
    if {$net in $::clock_ports} {
      return pin
    }
    if {![get_property $driver is_port]} {
      set class [cell_class [get_cells -quiet -of_objects $driver]]
      if {$class ne ""} {
        return $class
      }
    }
    return unclassified
  }

  # Find the pin that drives a pin's net, or the pin itself for a driver.
  # The timer's fan-in stops at a register clock pin, so the net's own
  # driver is looked up first.
  proc driver_of {pin} {
    if {[get_property $pin is_port] || (![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output")} {
      return $pin
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach other [get_pins -quiet -of_objects $net -filter direction==output] {
        if {![get_property $other is_hierarchical]} {
          return $other
        }
      }
    }
    foreach other [get_fanin -to $pin -flat -pin_levels 1] {
      if {$other ne $pin && ([get_property $other is_port] || [get_property $other direction] eq "output")} {
        return $other
      }
    }
    stop "no driver found for [get_full_name $pin]"
  }

  # Walk each clock network from its port, through buffers and clock gates,
  # to the register and macro clock pins
  set clock_ports {}
  set rows {}
  set counts {}
  foreach clock {clk clk_lite} {
    if {[get_clocks -quiet $clock] eq "" || [get_ports -quiet $clock] eq ""} {
      stop "no clock $clock at a port of $top_netlist"
    }
    lappend clock_ports $clock
  }
  foreach clock $clock_ports {
    set pins [get_fanout -from [get_ports $clock] -flat]
    if {![llength $pins]} {
      stop "no pin found on the network of $clock"
    }

    # Check that the walk reached every register clock pin of the clock
    set walked [dict create]
    foreach pin $pins {
      dict set walked [get_full_name $pin] 1
    }
    set missed {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      if {![dict exists $walked [get_full_name $pin]]} {
        lappend missed [get_full_name $pin]
      }
    }
    if {[llength $missed]} {
      stop "[llength $missed] register clock pins of $clock lie off its network, such as [join [lrange $missed 0 4] {, }]"
    }

    # Add the partitions' clock pins, which the timer gives the transition
    # of the first load inside
    set top_nets [dict create]
    foreach pin $pins {
      if {[level_of [get_full_name $pin]] eq "top"} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set top_nets [get_full_name $net] 1
        }
      }
    }
    foreach instance $instances {
      foreach pin [get_pins -quiet $instance/*] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne "" && [dict exists $top_nets [get_full_name $net]]} {
          lappend pins $pin
        }
      }
    }

    foreach pin $pins {
      set name [get_full_name $pin]
      set transition [get_property $pin slew_max]
      if {![string is double -strict $transition] || abs($transition) >= 1e29} {
        stop "no transition at $name on the network of $clock"
      }
      set net [get_nets -quiet -of_objects $pin]
      set net_name [expr {$net eq "" ? "" : [get_full_name $net]}]
      set driver [driver_of $pin]
      set driver_name [get_full_name $driver]
      set class [pin_class $pin $net_name $driver]
      set limit [dict get $limits [expr {$class eq "partition" ? "partition" : "top"}]]
      lappend rows [list $transition $clock $class $name $net_name $driver_name $limit]
    }
    dict set counts $clock [llength $pins]
  }
  set rows [lsort -real -decreasing -index 0 $rows]

  # Keep the worst pin of each stage of each clock, and every pin over its limit
  set stages {pin trunk tap repeater root {gate root} pad store gate tree partition unclassified}
  set worst [dict create]
  set stage_counts [dict create]
  set over {}
  set unclassified {}
  foreach row $rows {
    lassign $row transition clock class name net driver limit
    if {![dict exists $worst "$clock $class"]} {
      dict set worst "$clock $class" $row
    }
    dict incr stage_counts "$clock $class"
    if {$transition > $limit} {
      lappend over $row
    }
    if {$class eq "unclassified"} {
      lappend unclassified $row
    }
  }

  proc row_json {row} {
    lassign $row transition clock class name net driver limit
    return [json_object [list pin [json_string $name] clock [json_string $clock] stage [json_string $class] \
      transition_ps [ps $transition] limit_ps $limit net [json_string $net] driver [json_string $driver]]]
  }

  # Write the report and the figures
  set handle [open $out.txt w]
  puts $handle "Clock transition of inlet_mpre flat, corner $corner_name, mode $mode\n"
  puts $handle "Top: $top_netlist, $top_spef"
  puts $handle "Partitions [join $instances { }]: $pass_netlist, $pass_spef"
  puts $handle "Limits: top [dict get $limits top] ps, partition [dict get $limits partition] ps (grade)\n"
  puts $handle [format "%-8s  %-12s  %6s  %8s  %6s  %-44s  %-36s  %s" clock stage pins "worst ps" limit pin net "driven by"]
  set stage_figures {}
  foreach clock $clock_ports {
    foreach class $stages {
      if {![dict exists $worst "$clock $class"]} continue
      set row [dict get $worst "$clock $class"]
      set count [dict get $stage_counts "$clock $class"]
      lassign $row transition - - name net driver limit
      puts $handle [format "%-8s  %-12s  %6d  %8s  %6s  %-44s  %-36s  %s" $clock $class $count [ps $transition] $limit $name $net $driver]
      lappend stage_figures [json_object [list clock [json_string $clock] stage [json_string $class] pins $count \
        worst [row_json $row]]]
    }
  }
  puts $handle "\nPartition clock pins, which the timer gives the transition of the first load inside\n"
  foreach row $rows {
    lassign $row transition clock class name net driver limit
    if {[regexp {^[^/]+/[^/]+$} $name] && [level_of $name] ne "top"} {
      puts $handle [format "%-8s  %-16s  %8s  net %s  driven by %s" $clock $name [ps $transition] $net $driver]
    }
  }
  puts $handle "\nPins over their limit: [llength $over]\n"
  foreach row $over {
    lassign $row transition clock class name net driver limit
    puts $handle [format "over %8s  %6s  %-8s  %-12s  %s  net %s  driven by %s" [ps $transition] $limit $clock $class $name $net $driver]
  }
  puts $handle "\nUnclassified pins: [llength $unclassified]\n"
  foreach row $unclassified {
    lassign $row transition clock class name net driver limit
    puts $handle [format "unclassified %8s  %-8s  %s  net %s  driven by %s" [ps $transition] $clock $name $net $driver]
  }
  close $handle

  set handle [open $out.json w]
  puts $handle [json_object [list corner [json_string $corner_name] mode [json_string $mode] \
    limit_top_ps [dict get $limits top] limit_partition_ps [dict get $limits partition] \
    pins [json_object [concat {*}[lmap clock $clock_ports { list $clock [dict get $counts $clock] }]]] \
    stages [json_list $stage_figures] over [json_list [lmap row $over { row_json $row }]] \
    unclassified [json_list [lmap row $unclassified { row_json $row }]]]]
  close $handle

  lassign [lindex $rows 0] transition clock class name
  puts [format "flat_timing: transition at %s over %s clock pins, worst %s ps at %s (%s %s), %d over the limit, %d unclassified" \
    $corner_name [join [lmap each $clock_ports { format "%d %s" [dict get $counts $each] $each }] " and "] \
    [ps $transition] $name $clock $class [llength $over] [llength $unclassified]]
  if {[llength $over]} {
    puts "flat_timing: clock transition over the limit on [llength $over] pins at $corner_name"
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
