# ====================================================================
# rule_wire_dump.tcl   shapes of every non-default-rule net's wire
# ====================================================================

# Run as: INPUT_DB=... DUMP_FILE=... openroad -exit rule_wire_dump.tcl
# Each net gives a line with its rule and wire type, one line a shape
# (layer and box, or via and origin) and one line with the wire's raw
# encoding, so that two dumps can be compared net by net.

read_db $::env(INPUT_DB)
source flow/rule_wires.tcl

set rule_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    lappend rule_nets [list [$net getName] $net]
  }
}

set dump [open $::env(DUMP_FILE) w]
foreach entry [lsort -index 0 $rule_nets] {
  set net [lindex $entry 1]
  set rule [$net getNonDefaultRule]
  set wire [$net getWire]
  puts $dump "net [$net getName] rule [$rule getName] special [$net isSpecial] wire [$net getWireType]"
  if {$wire == "NULL"} {
    puts $dump "  no wire"
    continue
  }
  foreach item [rule_wire_shapes $wire] {
    if {[lindex $item 0] == "via"} {
      lassign $item kind via x y
      puts $dump "  via [$via getName] $x $y"
    } else {
      lassign $item kind layer x1 y1 x2 y2
      puts $dump "  $kind [$layer getName] $x1 $y1 $x2 $y2"
    }
  }
  set raw {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend raw [$wire getOpcode $index]:[$wire getData $index]
  }
  puts $dump "  raw $raw"
}
close $dump
puts "non-default-rule nets: [llength $rule_nets]"
