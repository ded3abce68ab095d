# ====================================================================
# eco1_release.tcl   released cells placed again after the ECO
# ====================================================================

read_db $::env(INPUT_DB)

# The SRAMs were locked in the released database and stay so.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [[$inst getMaster] getType] ne "BLOCK"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "cells placed again: $released"

write_db $::env(OUTPUT_DB)
