# ====================================================================
# eco_session.tcl   routed layout, extraction and locked legalization
# ====================================================================

# Shared by the ECO's own passes (slew_buffer.tcl, port_hold.tcl). It
# reads INPUT_DB at the one corner in CORNERS, the mode's SDC and the
# extraction SPEF_FILE, as repair.tcl does for a routed layout: the
# resizer reports each change to the global router, which stops when it
# holds no routes, so the session routes globally first; nets that a
# pass changes are then estimated from placement.

read_db $::env(INPUT_DB)
source flow/corners.tcl
source $::env(RC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layers [split $::env(CLOCK_LAYERS) -]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Cells present before the pass stay where they are: only new and
# resized cells move in legalization (as in repair.tcl). An SRAM pin
# that the pass has put on a new net, and a gate that an SRAM output
# newly drives, gets its diode first (macro_diodes.tcl; SRAMs alone, no
# pad).
source flow/macro_diodes.tcl
proc legalize {} {
  global block masters
  macro_diodes eco_diode $::env(STAGE_DIR)/macro_diodes.rpt
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] &&
        [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc write_result {} {
  check_placement -verbose
  global_connect
  write_db $::env(INPUT_DB)
}
