# ====================================================================
# route.tcl   global route, antenna repair and detailed route
# ====================================================================

set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source flow/corners.tcl
source $::env(RC_TCL)
source flow/clock_report.tcl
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
file delete $stage_dir/steps.rpt

# --------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------

# Each bond pad abuts its pad, so the port nets need no wires.
foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setSpecial
}

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_wire_rc -clock -layers [split $::env(CLOCK_LAYERS) -]

# Capacity kept back per layer, so that detailed routing converges
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Where cells and pins are densest (the band read multiplexers), the
# detailed router ran out of Metal2 for pin access, so global routing
# keeps more of Metal2 and Metal3 free over such tiles and half a tile
# around them, and sends through wires up to Metal4 and Metal5.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tile  [expr {50 * $dbu}]
set pins  [dict create]
set area  [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    continue
  }
  set box [$inst getBBox]
  set key [list [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}] \
                [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]]
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  dict incr pins $key $count
  if {![dict exists $area $key]} {
    dict set area $key 0.0
  }
  dict set area $key [expr {[dict get $area $key] + double([$box getDX]) * [$box getDY]}]
}
set report [open $stage_dir/dense_tiles.rpt w]
puts $report [format "%-10s %-10s %10s %10s" x_um y_um pins_um2 cell_area]
foreach key [dict keys $pins] {
  set pin_density  [expr {[dict get $pins $key] * $dbu * $dbu / double($tile * $tile)}]
  set cell_density [expr {[dict get $area $key] / double($tile * $tile)}]
  if {$pin_density < $::env(DENSE_PINS) || $cell_density < $::env(DENSE_AREA)} {
    continue
  }
  lassign $key column row
  set x0 [expr {([$core xMin] + $column * $tile) / double($dbu)}]
  set y0 [expr {([$core yMin] + $row * $tile) / double($dbu)}]
  set region [list [expr {max($x0 - 25, [$core xMin] / double($dbu))}] \
                   [expr {max($y0 - 25, [$core yMin] / double($dbu))}] \
                   [expr {min($x0 + 75, [$core xMax] / double($dbu))}] \
                   [expr {min($y0 + 75, [$core yMax] / double($dbu))}]]
  set_global_routing_region_adjustment $region -layer Metal2 -adjustment 0.7
  set_global_routing_region_adjustment $region -layer Metal3 -adjustment 0.5
  puts $report [format "%-10.1f %-10.1f %10.3f %10.2f" $x0 $y0 $pin_density $cell_density]
}
close $report

pin_access
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
stage_time global_route

estimate_parasitics -global_routing
report_clock_domains $stage_dir/clock_global.rpt \
  "func, slow corner, derated late arrival, global-route parasitics"
set report $stage_dir/timing_global.rpt
set header [open $report w]
puts $header "func, slow corner, global-route parasitics, before repair"
close $header
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report

# --------------------------------------------------------------------
# Repair on global-route parasitics
# --------------------------------------------------------------------

# Nets that cross an SRAM detour around it on Metal1 to Metal4, which
# placement estimates do not see, so slew and setup are repaired again.
repair_design -slew_margin 20 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_timing.rpt
global_connect
estimate_parasitics -global_routing
stage_time repair

set header [open $report a]
puts $header "after repair"
close $header
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_tns -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format summary >> $report
report_checks -path_delay min -group_path_count 10 -format summary >> $report

# --------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
stage_time antenna_repair

write_guides $stage_dir/route.guide
write_db $stage_dir/global.odb

# --------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------

# The router's passes stall near 600 violations beside the band SRAMs,
# at 10 to 15 minutes a pass, so the number of passes is bounded and the
# violations left are reported.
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

check_antennas -report_file $stage_dir/antenna.rpt
write_db $stage_dir/sre_chip.odb
