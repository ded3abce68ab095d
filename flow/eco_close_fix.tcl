# ====================================================================
# eco_close_fix.tcl   delay cells and diodes of an ECO closing round
# ====================================================================

set round     $::env(CLOSE_ROUND)
set lists     $::env(CLOSE_DIR)
source flow/eco_session.tcl

set dbu [$block getDbUnitsPerMicron]
set report [open $lists/fix.rpt w]

proc find_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq ""} {
    error "pin not found: $name"
  }
  return $pin
}

# Hold: one delay cell right ahead of each listed pin. repair_timing
# leaves some of these endpoints, since after a trial buffer it reads
# the net on estimated parasitics, which pass.
set cells 0
set input [open $lists/hold_pins.txt]
while {[gets $input name] >= 0} {
  insert_buffer -buffer_cell $::env(PORT_HOLD_CELL) -load_pins [find_pin $name] \
    -buffer_name close_hold_${round}_${cells}_ -net_name close_hold_net_${round}_${cells}_
  puts $report "delay cell close_hold_${round}_$cells ahead of $name"
  incr cells
}
close $input

# Antennas: a diode beside each gate that the router's check lists.
# repair_antennas put its diodes at another pin of such a net, round
# after round.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
set input [open $lists/antenna_pins.txt]
while {[gets $input line] >= 0} {
  lassign [split $line] net_name pin_name
  set net [$block findNet $net_name]
  set slash [string last / $pin_name]
  set gate [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
  if {$net eq "NULL" || $gate eq "NULL"} {
    error "antenna net or gate not found: $line"
  }
  # A net under the wide rule keeps its wires through the ECO, and a new
  # pin would take them off.
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts $report "left: $pin_name on $net_name, a net under a non-default rule"
    continue
  }
  set diode [odb::dbInst_create $block $diode_master close_diode_${round}_$diodes]
  lassign [$gate getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts $report "diode close_diode_${round}_$diodes beside $pin_name on $net_name"
  incr diodes
}
close $input

legalize
puts $report "delay cells $cells, diodes $diodes"
close $report
write_result
