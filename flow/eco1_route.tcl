# ====================================================================
# eco1_route.tcl   route revision 2's changed nets, others held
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

# --------------------------------------------------------------------
# Held wires
# --------------------------------------------------------------------

# Every net that keeps its wire is held as a special net for the first
# detailed route, as rule_wires.tcl holds the clock nets, so the router
# works on the changed nets alone and leaves the released wiring as it
# is. Left free, the router rerouted about 1,500 neighbours of the
# changed nets (run record 'Functional ECO 1: revision 2 on the released
# database', section 5).
proc hold_routed_wires {} {
  global held_routed_wires
  set held_routed_wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire == "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set special [odb::dbSWire_create $net FIXED]
    foreach item [rule_wire_shapes $wire] {
      if {[lindex $item 0] == "via"} {
        lassign $item kind via x y
        odb::dbSBox_create $special $via $x $y STRIPE
        continue
      }
      lassign $item kind layer x1 y1 x2 y2
      set width [expr {$y2 - $y1}]
      set direction $odb::dbSBox_HORIZONTAL
      if {$x2 - $x1 < $width && ($x2 - $x1) % 2 == 0 || $width % 2 == 1} {
        set width [expr {$x2 - $x1}]
        set direction $odb::dbSBox_VERTICAL
      }
      odb::dbSBox_create $special $layer $x1 $y1 $x2 $y2 STRIPE $direction $width
    }
    $wire detach
    $net setSpecial
    foreach iterm [$net getITerms] {
      $iterm clearPrefAccessPoints
    }
    $net clearGuides
    lappend held_routed_wires $net $wire
  }
  return [expr {[llength $held_routed_wires] / 2}]
}

proc release_routed_wires {} {
  global held_routed_wires
  foreach {net wire} $held_routed_wires {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
  set held_routed_wires {}
}

foreach bterm [[ord::get_db_block] getBTerms] {
  [$bterm getNet] setSpecial
}
puts "rule nets held: [hold_rule_wires]"
puts "routed nets held: [hold_routed_wires]"
stage_time hold

# --------------------------------------------------------------------
# Global and detailed route of the changed nets
# --------------------------------------------------------------------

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
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose -allow_congestion
stage_time global_route

detailed_route -output_drc $stage_dir/drc_held.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 1 -verbose 1
set violations [detailed_route_num_drvs]
puts "violations with the released wires held: $violations"
stage_time detailed_route_held

# Where the changed nets cannot be finished around fixed wires, the
# released wires are let go and the router may move neighbours.
# The held nets lost their guides, so the global route runs again first.
release_routed_wires
if {$violations > 0} {
  global_route -congestion_report_file $stage_dir/congestion_free.rpt -allow_congestion
  detailed_route -output_drc $stage_dir/drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
    -drc_report_iter_step 1 -verbose 1
  puts "violations with the released wires free: [detailed_route_num_drvs]"
  stage_time detailed_route_free
}

check_antennas -report_file $stage_dir/antenna.rpt
release_rule_wires
write_db $::env(OUTPUT_DB)
