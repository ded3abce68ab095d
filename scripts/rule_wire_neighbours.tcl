# ====================================================================
# rule_wire_neighbours.tcl   unroute signal nets beside rule-net wires
# ====================================================================

# Run as: INPUT_DB=... OUTPUT_DB=... REPORT=... NETS=50 DISTANCE_UM=20 \
#           openroad -exit rule_wire_neighbours.tcl
# Takes the wires off NETS signal nets that have a pin within
# DISTANCE_UM of a wire of a non-default-rule net, as an ECO's changed
# nets, spread evenly over those nets in name order.

read_db $::env(INPUT_DB)
source flow/rule_wires.tcl

set block [ord::get_db_block]
set scale [$block getDbUnitsPerMicron]
set distance [expr {round($::env(DISTANCE_UM) * $scale)}]
set bin [expr {max($distance, 1)}]

# Rule-net shapes in bins of DISTANCE_UM
set boxes [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] == "NULL" || [$net getWire] == "NULL"} {
    continue
  }
  foreach item [rule_wire_shapes [$net getWire]] {
    if {[lindex $item 0] == "via"} {
      continue
    }
    lassign $item kind layer x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend boxes $i,$j [list $x1 $y1 $x2 $y2]
      }
    }
  }
}

proc near_rule_wire {rect} {
  global boxes bin distance
  set x1 [$rect xMin]
  set y1 [$rect yMin]
  set x2 [$rect xMax]
  set y2 [$rect yMax]
  for {set i [expr {($x1 - $distance) / $bin}]} {$i <= ($x2 + $distance) / $bin} {incr i} {
    for {set j [expr {($y1 - $distance) / $bin}]} {$j <= ($y2 + $distance) / $bin} {incr j} {
      if {![dict exists $boxes $i,$j]} {
        continue
      }
      foreach box [dict get $boxes $i,$j] {
        lassign $box bx1 by1 bx2 by2
        set dx [expr {max(0, max($bx1 - $x2, $x1 - $bx2))}]
        set dy [expr {max(0, max($by1 - $y2, $y1 - $by2))}]
        if {hypot($dx, $dy) <= $distance} {
          return 1
        }
      }
    }
  }
  return 0
}

# Candidate nets
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] != "SIGNAL" || [$net isSpecial] || [$net getWire] == "NULL" ||
      [$net getNonDefaultRule] != "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[near_rule_wire [$iterm getBBox]]} {
      lappend candidates [$net getName]
      break
    }
  }
}
set candidates [lsort $candidates]

# Unroute an even spread of them
set count [expr {min($::env(NETS), [llength $candidates])}]
set report [open $::env(REPORT) w]
puts $report "signal nets with a pin within $::env(DISTANCE_UM) um of a rule-net wire: [llength $candidates]"
puts $report "nets unrouted: $count"
for {set k 0} {$k < $count} {incr k} {
  set name [lindex $candidates [expr {$k * [llength $candidates] / $count}]]
  odb::dbWire_destroy [[$block findNet $name] getWire]
  puts $report "unrouted $name"
}
close $report
write_db $::env(OUTPUT_DB)
