# ====================================================================
# rule_wires.tcl   wires of non-default-rule nets held while routing
# ====================================================================

# Shapes of a wire in the order of odb's shape iterator, as lists:
#   segment LAYER XMIN YMIN XMAX YMAX
#   rect    LAYER XMIN YMIN XMAX YMAX
#   via     VIA X Y
# Segment and via boxes come from dbWire getShape, so widths and end
# extensions are odb's own.
proc rule_wire_shapes {wire} {
  set block [$wire getBlock]
  set tech [ord::get_db_tech]
  set length [$wire length]
  set shapes {}
  set index 0
  set points 0
  set x 0
  set y 0
  set layer NULL
  set extended 0
  while {$index < $length} {
    set id $index
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    incr index
    switch -- [expr {$opcode & 0x1f}] {
      0 - 1 - 13 {
        set layer [odb::dbTechLayer_getTechLayer $tech $data]
        set points 0
      }
      2 {
        lassign [rule_wire_junction $wire $data] layer x y
        set extended 0
        set points 0
      }
      4 {
        set next_x $data
        set next_y $y
        if {$points == 0} {
          set opcode [$wire getOpcode $index]
          set next_y [$wire getData $index]
          incr index
        }
        set next_extended [expr {($opcode & 0x80) != 0}]
        if {$next_extended} {
          incr index
        }
        if {[incr points] > 1} {
          lappend shapes [rule_wire_segment $wire $id]
        }
        set x $next_x
        set y $next_y
        set extended $next_extended
      }
      5 {
        incr points
        set extended [expr {($opcode & 0x80) != 0}]
        if {$extended} {
          incr index
        }
        lappend shapes [rule_wire_segment $wire $id]
        set y $data
      }
      6 {
        incr points
        if {$opcode & 0x80} {
          set extended 1
        } elseif {$extended} {
          set extended 0
        } elseif {$points > 1} {
          lappend shapes [rule_wire_segment $wire $id]
        }
      }
      7 - 8 {
        if {($opcode & 0x1f) == 7} {
          set via [odb::dbVia_getVia $block $data]
        } else {
          set via [odb::dbTechVia_getTechVia $tech $data]
        }
        if {$opcode & 0x80} {
          set layer [$via getTopLayer]
        } else {
          set layer [$via getBottomLayer]
        }
        set extended 0
        if {[$via getBBox] != "NULL"} {
          lappend shapes [list via $via $x $y]
        }
      }
      14 {
        set offsets [list $data]
        for {set k 0} {$k < 3} {incr k} {
          lappend offsets [$wire getData $index]
          incr index
        }
        lassign $offsets x1 y1 x2 y2
        lappend shapes [list rect $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                          [expr {$x + $x2}] [expr {$y + $y2}]]
      }
    }
  }
  return $shapes
}

proc rule_wire_segment {wire id} {
  set shape [$wire getShape $id]
  set segment [list segment [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                 [$shape xMax] [$shape yMax]]
  odb::delete_dbShape $shape
  return $segment
}

# Layer and point of a junction: the walk back of odb's getPrevPoint
proc rule_wire_junction {wire index} {
  set tech [ord::get_db_tech]
  set layer ""
  set x ""
  set y ""
  while {$layer == "" || $x == "" || $y == ""} {
    set opcode [$wire getOpcode $index]
    set data [$wire getData $index]
    switch -- [expr {$opcode & 0x1f}] {
      0 - 1 {
        if {$layer == ""} {
          set layer [odb::dbTechLayer_getTechLayer $tech $data]
        }
      }
      2 {
        set index $data
        continue
      }
      4 {
        if {$x == ""} {
          set x $data
        }
      }
      5 {
        if {$y == ""} {
          set y $data
        }
      }
      7 - 8 {
        if {$layer == ""} {
          if {($opcode & 0x1f) == 7} {
            set via [odb::dbVia_getVia [$wire getBlock] $data]
          } else {
            set via [odb::dbTechVia_getTechVia $tech $data]
          }
          set layer [expr {$opcode & 0x80 ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
      }
    }
    incr index -1
  }
  return [list $layer $x $y]
}

# --------------------------------------------------------------------
# Hold and release
# --------------------------------------------------------------------

# Each routed net with a non-default rule becomes a special net whose
# shapes are special wires of the same boxes and vias, so that the
# global router leaves it out and the detailed router takes its shapes
# as fixed. Its own wire is detached, kept in the block and attached
# again by release_rule_wires, so the routed wire comes back unchanged.
proc hold_rule_wires {} {
  global held_rule_wires
  set held_rule_wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net getNonDefaultRule] == "NULL" || $wire == "NULL" || [$net isSpecial]} {
      continue
    }
    set special [odb::dbSWire_create $net FIXED]
    foreach item [rule_wire_shapes $wire] {
      if {[lindex $item 0] == "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $special $via $x $y STRIPE
        continue
      }
      lassign $item kind layer x1 y1 x2 y2
      set width [expr {$y2 - $y1}]
      set direction $odb::dbSBox_HORIZONTAL
      # The router takes the centre line of the box, so the width
      # across it must be even.
      if {$x2 - $x1 < $width && ($x2 - $x1) % 2 == 0 || $width % 2 == 1} {
        set width [expr {$x2 - $x1}]
        set direction $odb::dbSBox_VERTICAL
      }
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 STRIPE $direction $width
    }
    $wire detach
    $net setSpecial
    # With the stored access points of these pins in place, the pin
    # access step stopped on signal 11 (dbITerm::setAccessPoint). The
    # net is not routed in the session, so its access points and guides
    # are dropped.
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net clearGuides
    lappend held_rule_wires $net $wire
  }
  return [expr {[llength $held_rule_wires] / 2}]
}

proc release_rule_wires {} {
  global held_rule_wires
  foreach {net wire} $held_rule_wires {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  set held_rule_wires {}
}
