# Clock tree figures

# Write the latency and skew of every register clock pin at the slow corner,
# macros and partitions aside, into PREFIX_clock.txt, with the ten earliest
# and latest pins of each clock
proc clock_report {prefix} {
  set handle [open ${prefix}_clock.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latest 0.0
    set earliest 1e9
    set count 0
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[get_property [$pin instance] is_macro]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      set latest [expr {max($latest, $arrival)}]
      set earliest [expr {min($earliest, $arrival)}]
      lappend arrivals [list [get_full_name $pin] $arrival]
      incr count
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set handle_pins [open ${prefix}_clock_${name}_extremes.txt w]
    foreach entry [concat [lrange $arrivals 0 9] [lrange $arrivals end-9 end]] {
      puts $handle_pins [format "%-60s %.1f" {*}$entry]
    }
    close $handle_pins
    if {!$count} {
      puts $handle "$name no register clock pins"
      continue
    }
    puts $handle [format "%s registers %d latest %.1f earliest %.1f skew %.1f" \
      $name $count $latest $earliest [expr {$latest - $earliest}]]
  }
  close $handle
  report_clock_skew -digits 1 > ${prefix}_skew.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > ${prefix}_electrical.txt
  with_output_to_variable setup_worst { report_worst_slack -max -digits 1 }
  with_output_to_variable setup_total { report_tns -max -digits 1 }
  with_output_to_variable hold_worst { report_worst_slack -min -digits 1 }
  set handle [open ${prefix}_slack.txt w]
  puts $handle "setup [string trim $setup_worst]"
  puts $handle "setup [string trim $setup_total]"
  puts $handle "hold [string trim $hold_worst]"
  close $handle
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > ${prefix}_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1 > ${prefix}_hold_paths.txt
}
