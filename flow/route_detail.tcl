# ====================================================================
# route_detail.tcl   full global route and detailed route, own session
# ====================================================================

# The repair at global route moves cells after the session's pin_access,
# and its incremental routing can lose the segments of a moved cell
# (GRT-0304 on a tie cell's net beside u_bank_11). In the same session
# the detailed router then stopped after its first pass with DRT-0206
# (checkConnectivity error): in the clean run of a915dbd, and in that of
# 68ebebf, which already ran a full global route before detailed routing
# (run record 'Release 1.2 trial', section 7). From the database written
# after the repair, a session of its own that routes globally again and
# then in detail got past that pass without the error on both runs'
# databases, and routed the first to 0 violations.

set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source flow/corners.tcl
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc stage_time {label} {
  global stage_dir stage_start
  set report [open $stage_dir/steps.rpt a]
  puts $report [format "%-24s %8d s" $label [expr {[clock seconds] - $stage_start}]]
  close $report
}
set stage_start [clock seconds]

# Each bond pad abuts its pad, so the port nets need no wires.
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setSpecial
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layers [split $::env(CLOCK_LAYERS) -]
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $stage_dir/congestion_final.rpt -verbose
stage_time global_route_final
write_guides $stage_dir/route.guide

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

detailed_route -output_drc $stage_dir/drc.rpt -output_maze $stage_dir/maze.log \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -drc_report_iter_step 1 -verbose 1
stage_time detailed_route

# Wires rerouted for the drc can break antenna rules again.
set round 0
while {[check_antennas -report_file $stage_dir/antenna_$round.rpt] > 0 &&
       $round < $::env(ANTENNA_ROUNDS)} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
  incr round
  stage_time "antenna_round_$round"
}

# The ECO holds the wires of nets under the clock rule and so cannot
# repair them. Rounds go on while such a net is over.
proc rule_nets_over {report} {
  set count 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> name]} {
      set net [[ord::get_db_block] findNet $name]
      if {$net != "NULL" && [$net getNonDefaultRule] != "NULL"} {
        incr count
      }
    }
  }
  close $file
  return $count
}
set extra 0
while {[check_antennas -report_file $stage_dir/antenna_$round.rpt] > 0 &&
       [rule_nets_over $stage_dir/antenna_$round.rpt] > 0 && $extra < $::env(ANTENNA_ROUNDS_RULE)} {
  repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
  global_connect
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -verbose 1
  incr round
  incr extra
  stage_time "antenna_round_$round"
}

check_antennas -report_file $stage_dir/antenna.rpt
if {[rule_nets_over $stage_dir/antenna.rpt] > 0} {
  puts "ERROR: nets under the clock rule break the antenna rule after $extra extra rounds"
  exit 1
}
write_db $stage_dir/sre_chip.odb
