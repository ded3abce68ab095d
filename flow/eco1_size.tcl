# ====================================================================
# eco1_size.tcl   setup sizing of the patch's cells after routing
# ====================================================================

set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source flow/corners.tcl
source $::env(RC_TCL)

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layers [split $::env(CLOCK_LAYERS) -]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]

# --------------------------------------------------------------------
# Only the cells that the ECO added may change size
# --------------------------------------------------------------------

# The released cells are locked in this database, and the ECO's own
# cells are placed, so the placement status tells them apart.
set held {}
set sized 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# The resizer reports each change to the global router, which must hold
# routes first (as in repair.tcl).
set ::clock_tree_built 1
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_sdc $::env(SDC_DIR)/sre_chip_func.sdc
global_route -allow_congestion

foreach mode $::env(SETUP_MODES) {
  sta::clear_sta
  read_sdc $::env(SDC_DIR)/sre_chip_$mode.sdc
  read_spef $::env(SPEF_FILE)
  repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) -max_passes 100 -sequence "sizeup"
  report_worst_slack -max -digits 3
}

# --------------------------------------------------------------------
# Legal places for resized cells, holds taken off
# --------------------------------------------------------------------

detailed_placement -max_displacement {600 600}
check_placement -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
global_connect
write_db $::env(OUTPUT_DB)
