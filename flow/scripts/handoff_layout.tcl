# Hand-off netlists

set design $::env(HANDOFF_DESIGN)
set out $::env(HANDOFF_DIR)
file mkdir $out

read_lef $::env(HANDOFF_TECH_LEF)
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_db $::env(HANDOFF_DB)
puts "handoff: $design from [file tail $::env(HANDOFF_DB)]"

# Collect the fill, decap and tap cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}

# Write the logical netlist without them, and the supplied one with every cell
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v
puts "handoff: wrote $out/$design.v without [llength $physical] physical-only masters, and $out/${design}_pg.v"
