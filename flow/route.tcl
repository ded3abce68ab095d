# ====================================================================
# route.tcl   global route, repair and antenna repair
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

# With CLOCK_RULE, clock nets that drive no register or SRAM (the trunks
# and upper levels) route at double width and spacing on Metal4 and
# Metal5. The global router takes such nets first and keeps them on the
# clock layers; the detailed router has no net order.
if {$::env(CLOCK_RULE) == 1} {
  create_ndr -name clock_double -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
  set wide_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] != "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set upper 1
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$iterm isOutputSignal] && ([$master isBlock] || [$master isPad] ||
          [regexp {^sg13g2_(s?df|dl[lh])} [$master getName]])} {
        set upper 0
        break
      }
    }
    if {$upper} {
      assign_ndr -ndr clock_double -net [$net getName]
      incr wide_nets
    }
  }
  puts "clock nets at double width and spacing: $wide_nets"
}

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
# Weak gates on long nets read up to 2.3 times their estimated load once
# extracted, so slews and loads are held to about half their limits.
# The resizer stops (RSZ-3006) on a net that ends at a held clock cell,
# such as a clock gate's enable, so those nets are held for this repair
# as in the ECO's design pass.
set held_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isDoNotTouch]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net != "NULL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
}
repair_design -slew_margin 55 -cap_margin 50
foreach net $held_nets {
  $net setDoNotTouch 0
}

# clk_core leaves are balanced again on the routed lengths. repair_design
# leaves clock nets alone, and it stops with EST-0104 after an
# incremental route of its own, so the delay cells go in with its cells.
source flow/clock_balance.tcl
global_route -start_incremental
balance_clock_leaves $stage_dir/clock_balance_global.rpt {clk_core} $::env(CLOCK_SKEW_TARGET) \
  clock_route_balance
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_design.rpt
estimate_parasitics -global_routing
report_clock_domains $stage_dir/clock_global_balanced.rpt \
  "func, slow corner, derated late arrival, global-route parasitics, balanced again"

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

# A diode beside each SRAM input and each gate that an SRAM output drives
# (macro_diodes.tcl; SRAMs alone, no pad), where check_antennas sees only
# the SRAM's abstract; then the router's own repair.
source flow/macro_diodes.tcl
file delete $stage_dir/macro_diodes.rpt
global_route -start_incremental
macro_diodes macro_diode $stage_dir/macro_diodes.rpt
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_diodes.rpt
global_connect

repair_antennas sg13g2_antennanp -iterations $::env(ANTENNA_ITERATIONS) \
  -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
stage_time antenna_repair

# Detailed routing runs in a session of its own (route_detail.tcl) from
# the database written here.
write_db $stage_dir/global.odb
