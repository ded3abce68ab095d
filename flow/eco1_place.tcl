# ====================================================================
# eco1_place.tcl   legal places for the cells of the patch
# ====================================================================

set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
set block [ord::get_db_block]

set new_cells {}
set handle [open $::env(NEW_CELLS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set new_cells $name 1
  }
}
close $handle

# --------------------------------------------------------------------
# Every released cell locked
# --------------------------------------------------------------------

# The cells stay locked through routing and antenna repair, so that no
# tool moves them, and are placed again in the final step.
set locked 0
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "cells locked: $locked"

# --------------------------------------------------------------------
# Legal placement of the new cells
# --------------------------------------------------------------------

# An SRAM pin that the patch put on a new net, and a gate that an SRAM
# output newly drives, gets its diode (macro_diodes.tcl; SRAMs alone, no
# pad), placed with the new cells.
source flow/macro_diodes.tcl
file delete $stage_dir/macro_diodes.rpt
macro_diodes eco1_diode $stage_dir/macro_diodes.rpt

# The placement check follows in eco1_repair.tcl, once the keep-outs
# over the clock wires are out: released cells stand under them.
detailed_placement -max_displacement {600 600}

set report [open $stage_dir/place.rpt w]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  puts $report [format "%-60s %-20s %10.3f %10.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $report

global_connect
write_db $::env(OUTPUT_DB)
