# ECO: prints of the clock nets' wires

# A net's wire as a sorted list of its shapes: {LAYER x0 y0 x1 y1} for a
# segment and {via NAME x y} for a via, in database units
proc wire_print {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  set print {}
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lappend print [list via [[$shape getTechVia] getName] [$shape xMin] [$shape yMin]]
    } else {
      lappend print [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $print]
}

# The prints of every clock net with a wire, as a dict by net name
proc clock_wire_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set prints [$net getName] [wire_print $net]
    }
  }
  return $prints
}

# The clock nets above the leaves: those that drive no register, macro or
# block directly. The ECO's new sinks join leaf nets only.
proc upper_clock_nets {} {
  set upper {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set leaf 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || ![regexp {^(BUF|INV|ICG)} [$master getName]]} {
        set leaf 1
        break
      }
    }
    if {$loads && !$leaf} {
      lappend upper $net
    }
  }
  return $upper
}

# Hold nets' wires while the router runs. The router moves any regular wire
# that is in its way, the clock trunk's too, but routes round special wiring:
# each net's wire is detached and its shapes stand in as special boxes, until
# release_wires attaches the same wire again.
proc hold_wires {nets} {
  set tech [ord::get_db_tech]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return $held
}
proc release_wires {held} {
  foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}
