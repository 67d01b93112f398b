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
