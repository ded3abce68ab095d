# ====================================================================
# eco1_hold_place.tcl   a closing round's delay cells at SRAM pins go
#                       beside the driver of the pin's net
# ====================================================================

# Run after eco_close_fix.tcl in a closing round of ECO 1, on the same
# database (INPUT_DB, written in place). insert_buffer puts a delay cell
# at its load pin, and a pin on an SRAM's edge lies inside the SRAM's
# halo, so the legalization takes the cell to the nearest free site it
# finds: in a run on the base with the SRAM pin diodes, the cell ahead
# of the warp table's A_DIN[5] went to the SRAM's corner, 120 um from the
# pin's driver, and that round's routing jammed there (run record
# 'Functional ECO 1: revision 2 on the released database', section
# 6.12). Each delay cell of the round (names starting with
# close_hold_CLOSE_ROUND_) whose output drives a pin of a block master
# is moved to the location of the driver of its input net, and the moved
# cells are legalized with every other cell locked. A delay cell whose
# input net has no driver cell stops the script.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set prefix close_hold_$::env(CLOSE_ROUND)_
set report [open $::env(CLOSE_DIR)/hold_place.rpt w]

set moved {}
foreach inst [$block getInsts] {
  if {[string first $prefix [$inst getName]] != 0} {
    continue
  }
  set at_block 0
  set input_net NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          set at_block 1
        }
      }
    } elseif {[$iterm isInputSignal]} {
      set input_net $net
    }
  }
  if {!$at_block} {
    continue
  }
  set driver NULL
  if {$input_net ne "NULL"} {
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "NULL"} {
    error "delay cell [$inst getName]: its input net has no driver cell"
  }
  lassign [$inst getLocation] x0 y0
  lassign [$driver getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend moved $inst
  puts $report [format "%-32s from (%.2f, %.2f) to its driver %s at (%.2f, %.2f)" [$inst getName] \
                  [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [$driver getName] \
                  [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

if {[llength $moved] > 0} {
  set status {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $moved $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend status $inst
    }
  }
  detailed_placement
  foreach inst $status {
    $inst setPlacementStatus PLACED
  }
  foreach inst $moved {
    lassign [$inst getLocation] x y
    puts $report [format "%-32s legalized at (%.2f, %.2f)" [$inst getName] \
                    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  check_placement -verbose
  write_db $::env(INPUT_DB)
}
puts $report "delay cells moved: [llength $moved]"
close $report
