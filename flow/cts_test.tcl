# ====================================================================
# cts_test.tcl   test-mode delay on the scan clock into early trees
# ====================================================================

# Runs in the shift mode, after the functional tree is balanced, so the
# clk_core tree that sets the mean of the clk_scan registers is final.

set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source flow/corners.tcl
source $::env(RC_TCL)
source flow/clock_report.tcl
source flow/clock_balance.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layers [split $::env(CLOCK_LAYERS) -]
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

balance_test_clock $stage_dir/clock_test.rpt clk_scan {clk_mod clk_in clk_ring}
detailed_placement
check_placement -verbose
write_db $::env(OUTPUT_DB)
