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
proc release_wires {held {keepouts {}}} {
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# Keep-outs for the held nets' rule spacing. The router keeps only a layer's
# own spacing from special wiring, not the larger spacing that a held net's
# non-default rule asks for, so new wires would run on the tracks beside a
# held trunk. On M4 to M7, each track beside a held segment that lies closer
# to it than its rule's spacing gets a blockage of the layer's width along
# the segment. A blockage stops short of other fixed shapes (special wiring,
# vias, ports and blocks), so that it breaks no rule with them. Returns the
# blockages, which release_wires takes away again.
set ::keepout_layers {M4 M5 M6 M7}
# A blockage piece shorter than this is left out (dbu)
set ::keepout_shortest 100

# Intervals {p0 p1} along a track less the interval from cut0 to cut1
proc cut_pieces {pieces cut0 cut1} {
  set next {}
  foreach piece $pieces {
    lassign $piece p0 p1
    if {$cut1 <= $p0 || $cut0 >= $p1} {
      lappend next $piece
      continue
    }
    if {$cut0 > $p0} {
      lappend next [list $p0 $cut0]
    }
    if {$cut1 < $p1} {
      lappend next [list $cut1 $p1]
    }
  }
  return $next
}
proc rule_keepouts {held} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set bin 4000
  # Along-track margin at a fixed shape's ends, for end-of-line rules (dbu)
  set margin 100
  set layers [dict create]
  foreach name $::keepout_layers {
    set layer [$tech findLayer $name]
    dict set layers $name [list $layer [expr {[$layer getDirection] eq "HORIZONTAL"}] \
      [$layer getPitch] [$layer getWidth] [$layer getSpacing]]
  }
  # Fixed shapes by layer and bin: {x0 y0 x1 y1}
  set fixed [dict create]
  set add_fixed {{fixed bin layer x0 y0 x1 y1} {
    upvar $fixed index
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        dict lappend index "$layer,$x,$y" [list $x0 $y0 $x1 $y1]
      }
    }
  }}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [list [[$sbox getTechLayer] getName]]
        }
        foreach name $names {
          if {[dict exists $layers $name]} {
            apply $add_fixed fixed $bin $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set name [[$box getTechLayer] getName]
        if {[dict exists $layers $name]} {
          apply $add_fixed fixed $bin $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set used {}
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      if {[$box getTechLayer] ne "NULL"} {
        lappend used [[$box getTechLayer] getName]
      }
    }
    set box [$inst getBBox]
    foreach name [lsort -unique $used] {
      if {[dict exists $layers $name]} {
        apply $add_fixed fixed $bin $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  # Strips beside each held segment, cut where they would come within a
  # spacing of a fixed shape: the layer's spacing from a shape of the
  # layer's width, the wide spacing (0.072 um on M4 to M7) from a wider one
  set wide 72
  set keepouts {}
  foreach item $held {
    lassign $item net wire swire
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set name [[$sbox getTechLayer] getName]
      if {![dict exists $layers $name]} continue
      lassign [dict get $layers $name] layer horizontal pitch width spacing
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set rule_spacing [$layer_rule getSpacing]
      if {$rule_spacing <= $spacing} continue
      if {$horizontal} {
        set a0 [$sbox xMin]; set a1 [$sbox xMax]; set c0 [$sbox yMin]; set c1 [$sbox yMax]
      } else {
        set a0 [$sbox yMin]; set a1 [$sbox yMax]; set c0 [$sbox xMin]; set c1 [$sbox xMax]
      }
      set centre [expr {($c0 + $c1) / 2}]
      set half [expr {($c1 - $c0) / 2}]
      for {set j 1} {$j * $pitch - $half - $width / 2 < $rule_spacing} {incr j} {
        foreach side {1 -1} {
          set s0 [expr {$centre + $side * $j * $pitch - $width / 2}]
          set s1 [expr {$s0 + $width}]
          set pieces [list [list $a0 $a1]]
          if {$horizontal} {
            set bx0 [expr {$a0 / $bin}]; set bx1 [expr {$a1 / $bin}]
            set by0 [expr {($s0 - $wide) / $bin}]; set by1 [expr {($s1 + $wide) / $bin}]
          } else {
            set bx0 [expr {($s0 - $wide) / $bin}]; set bx1 [expr {($s1 + $wide) / $bin}]
            set by0 [expr {$a0 / $bin}]; set by1 [expr {$a1 / $bin}]
          }
          set seen [dict create]
          for {set x $bx0} {$x <= $bx1} {incr x} {
            for {set y $by0} {$y <= $by1} {incr y} {
              if {![dict exists $fixed "$name,$x,$y"]} continue
              foreach shape [dict get $fixed "$name,$x,$y"] {
                if {[dict exists $seen $shape]} continue
                dict set seen $shape 1
                lassign $shape x0 y0 x1 y1
                if {$horizontal} {
                  set f0 $x0; set f1 $x1; set g0 $y0; set g1 $y1
                } else {
                  set f0 $y0; set f1 $y1; set g0 $x0; set g1 $x1
                }
                set keep [expr {$g1 - $g0 > $width ? $wide : $spacing}]
                if {$g1 <= $s0 - $keep || $g0 >= $s1 + $keep} continue
                set pieces [cut_pieces $pieces [expr {$f0 - $margin}] [expr {$f1 + $margin}]]
              }
            }
          }
          foreach piece $pieces {
            lassign $piece p0 p1
            if {$p1 - $p0 < $::keepout_shortest} continue
            if {$horizontal} {
              lappend keepouts [odb::dbObstruction_create $block $layer $p0 $s0 $p1 $s1]
            } else {
              lappend keepouts [odb::dbObstruction_create $block $layer $s0 $p0 $s1 $p1]
            }
          }
        }
      }
    }
  }
  return $keepouts
}

# The boxes of the router's markers in its report, in database units
proc marker_boxes {report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set boxes {}
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
  }
  if {[llength $boxes] != [regexp -all {violation type} $text]} {
    error "eco: unread marker boxes in $report"
  }
  return $boxes
}

# Cut the keep-outs back where the route does not close: each blockage loses
# its part within reach of a marker, and what is left of it stays. Returns
# the blockages that stand and the length taken away, in database units.
proc relieve_keepouts {keepouts boxes reach} {
  set block [ord::get_db_block]
  set kept {}
  set dropped 0
  foreach obstruction $keepouts {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
    set pieces [list [expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}]]
    foreach marker $boxes {
      lassign $marker m0 n0 m1 n1
      if {$m1 + $reach <= $x0 || $m0 - $reach >= $x1 || $n1 + $reach <= $y0 || $n0 - $reach >= $y1} continue
      set cut [expr {$horizontal ? [list [expr {$m0 - $reach}] [expr {$m1 + $reach}]] : [list [expr {$n0 - $reach}] [expr {$n1 + $reach}]]}]
      set pieces [cut_pieces $pieces {*}$cut]
    }
    set length [expr {$horizontal ? $x1 - $x0 : $y1 - $y0}]
    if {[llength $pieces] == 1 && [lindex $pieces 0] eq [expr {$horizontal ? [list $x0 $x1] : [list $y0 $y1]}]} {
      lappend kept $obstruction
      continue
    }
    odb::dbObstruction_destroy $obstruction
    foreach piece $pieces {
      lassign $piece p0 p1
      if {$p1 - $p0 < $::keepout_shortest} continue
      set length [expr {$length - ($p1 - $p0)}]
      if {$horizontal} {
        lappend kept [odb::dbObstruction_create $block $layer $p0 $y0 $p1 $y1]
      } else {
        lappend kept [odb::dbObstruction_create $block $layer $x0 $p0 $x1 $p1]
      }
    }
    incr dropped $length
  }
  return [list $kept $dropped]
}

# Signal nets that the router took far off their guides: the router can
# take a net round a crowded spot, where the blockages narrow it, and leave
# its global route's guides far behind. A net counts whose wire is longer
# than twice the span of its guides and 20 um more, and reaches more than
# 20 um beyond them. Returns {net box} pairs, the box spanning the guides.
proc detour_nets {} {
  set far [expr {20 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set detours {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
    set wire [$net getWire]
    set guides [$net getGuides]
    if {$wire eq "NULL" || ![llength $guides]} continue
    set box [[lindex $guides 0] getBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach guide $guides {
      set box [$guide getBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    if {[$wire getLength] <= 2 * ($x1 - $x0 + $y1 - $y0) + $far} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    set out 0
    while {[$shapes next $shape]} {
      if {[$shape xMin] < $x0 - $far || [$shape xMax] > $x1 + $far || [$shape yMin] < $y0 - $far || [$shape yMax] > $y1 + $far} {
        set out 1
        break
      }
    }
    if {$out} {
      lappend detours [list $net [list $x0 $y0 $x1 $y1]]
    }
  }
  return $detours
}
