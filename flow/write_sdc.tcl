# ====================================================================
# write_sdc.tcl   flat SDC of one mode for the hand-off
# ====================================================================

read_db $::env(INPUT_DB)
source flow/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(OUTPUT_SDC)
