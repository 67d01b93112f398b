# Clock cells held in place

# Hold every placed buffer, inverter and clock gate that drives a clock net,
# so that legalizing and repair move none of the tree, and return them
proc hold_clock_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        lappend cells $inst
        $inst setPlacementStatus FIRM
        break
      }
    }
  }
  return $cells
}

# Let the held cells move again
proc release_clock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}
