# ====================================================================
# eco_route.tcl   route the nets that ECO repair changed
# ====================================================================

set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source flow/corners.tcl
source flow/rule_wires.tcl
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

proc stage_time {label} {
  global stage_dir stage_start
  set report [open $stage_dir/steps.rpt a]
  puts $report [format "%-24s %8d s" $label [expr {[clock seconds] - $stage_start}]]
  close $report
}
set stage_start [clock seconds]
# ANTENNA_ONLY = 1: a session of its own for the antenna rounds, on the
# database that a session whose round stopped has written (see below).
set antenna_only [expr {[info exists ::env(ANTENNA_ONLY)] && $::env(ANTENNA_ONLY) == 1}]
if {!$antenna_only} {
  file delete $stage_dir/steps.rpt
}
file delete $stage_dir/antenna_stopped

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setSpecial
}

# Wires under a non-default rule are held as special wires for the whole
# session and put back before each write. Left to the router, they came
# back with pieces missing, even in a session that changed no cell (245
# open clock nets on the routed database of cb874a5, run record 'clock
# tree rebuilt for global routing', section 'The wide rule after its
# removal').
puts "rule nets held: [hold_rule_wires]"
proc write_output {} {
  release_rule_wires
  write_db $::env(OUTPUT_DB)
  hold_rule_wires
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_connect
if {[info exists ::env(VIA1_SPACING)] && $::env(VIA1_SPACING) != ""} {
  source flow/cut_spacing.tcl
  router_cut_spacing Via1 $::env(VIA1_SPACING)
}
pin_access
# The routed wires count as obstructions, so a few edges beside full
# regions overflow. The detailed router resolves them.
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose -allow_congestion
stage_time global_route

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

# Nets with wires keep them, so the router's passes work on the
# unrouted nets and their neighbours.
if {!$antenna_only} {
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -drc_report_iter_step 1 -verbose 1
  stage_time detailed_route
}

# Antenna repair after the router changes the guides, and the router
# can then refuse them as congested (DRT-0352). The database before
# each round is written first and stands if the round stops, and the
# file antenna_stopped tells the Makefile to run the rounds again in a
# session of its own (ANTENNA_ONLY): in the clean run of 69e421f the late
# round's routing stopped so with 11 antenna nets, and a new session on
# its database repaired all 11 in one round (run record 'clean make
# signoff run at 69e421f'). Each round reroutes the new diodes' nets,
# which can break the rule on another layer, so up to
# ECO_ANTENNA_ROUNDS rounds run while a net is over.
set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
write_output
set round 0
while {$antenna_nets > 0 && $round < $::env(ECO_ANTENNA_ROUNDS)} {
  incr round
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  if {[catch {detailed_route -output_drc $stage_dir/drc.rpt \
                -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]} {
    puts "antenna round $round stopped: $message"
    stage_time antenna_round_${round}_stopped
    set marker [open $stage_dir/antenna_stopped w]
    puts $marker "round $round: $message"
    close $marker
    break
  }
  stage_time antenna_round_$round
  set antenna_nets [check_antennas -report_file $stage_dir/antenna.rpt]
  write_output
}
