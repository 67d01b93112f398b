# Constraint checks

# Fail on any gap that check_setup finds: an unconstrained endpoint, an
# unclocked register, a port without a delay, a loop or a lost generated clock
set report $::env(MPRE_REPORTS)/check_setup_$check_stage.txt

# Update timing first, so that the kit's library notes land elsewhere
report_tns > $::env(MPRE_REPORTS)/check_timing_$check_stage.txt
check_setup -verbose > $report
set handle [open $report]
set lines [split [string trim [read $handle]] \n]
close $handle

# An input port that drives nothing is listed as an unconstrained endpoint
# once its delay counts from a register's clock pin; it has no path, so it
# is set aside and named, and every other line is a gap
set gaps {}
set unloaded {}
foreach line $lines {
  set name [string trim $line]
  set port [get_ports -quiet $name]
  if {[string match "  *" $line] && [llength $port] && [get_property $port direction] eq "input"} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {[$bterm getNet] ne "NULL" && ![llength [[$bterm getNet] getITerms]]} {
      lappend unloaded $name
      continue
    }
  }
  if {$name ne "" && ![regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
    lappend gaps $line
  }
}
if {[llength $unloaded]} {
  puts "check_constraints: [llength $unloaded] input ports drive nothing and have no path: [join $unloaded { }]"
}
if {[llength $gaps]} {
  puts [join $gaps \n]
  error "check_constraints: check_setup found gaps, see $report"
}
puts "check_constraints: check_setup clean"
