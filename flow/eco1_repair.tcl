# ====================================================================
# eco1_repair.tcl   buffering and sizing of the patch's nets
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
# Released cells and nets held
# --------------------------------------------------------------------

# The copied gates come from an unbuffered netlist, and the nets that
# they share with released cells gain loads far from their drivers. Only
# those nets and the new cells may change: every released cell and every
# other net is held, so that repair buffers the patch's nets and sizes
# the new cells alone.
set new_cells [dict create]
set handle [open $::env(NEW_CELLS)]
foreach name [split [read $handle] "\n"] {
  if {$name ne ""} {
    dict set new_cells $name 1
  }
}
close $handle

# The clock, reset and scan enable nets of the new flops belong to the
# released trees, and the inputs of the tap buffers to released nets, so
# those stay held.
set eco_nets [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]]} {
    continue
  }
  set tap [string match eco1_tap_* [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $pin in {CLK RESET_B SCE}} {
      continue
    }
    if {$tap && [$iterm isInputSignal]} {
      continue
    }
    dict set eco_nets [$net getName] 1
  }
}

# A buffer goes in ahead of loads only where no load is held, so the
# released cells that a patch net reaches stay free. Their own output
# nets are held, so repair never sizes them for those.
set loads [dict create]
dict for {name flag} $eco_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      dict set loads [[$iterm getInst] getName] 1
    }
  }
}

set held_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_cells $name] && ![dict exists $loads $name] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $eco_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "nets of the patch: [dict size $eco_nets], cells held: [llength $held_cells], nets held: [llength $held_nets]"

# --------------------------------------------------------------------
# Repair, functional mode first
# --------------------------------------------------------------------

set ::clock_tree_built 1
set before [llength [$block getInsts]]

# Parasitics from global routing, which routes the patch's nets round
# the released wires: placement estimates had a mux output at 578 um,
# which the router took 1,823 um round (441 fF against the 300 fF limit).
read_sdc $::env(SDC_DIR)/sre_chip_func.sdc
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20

# Setup repair changes the patch alone: it sizes the new cells, swaps
# their pins and buffers or clones on the patch's own nets, with the
# released loads held now too. Global routing reads the patch's paths
# better than the routed layout does: on the first routing of the
# mended patch the worst path (start_reg into cycle_count[31]) read
# -1.185 ns here and -2.565 ns routed, with nets detoured round the
# released wires up to 2.5 times their bounding box (run record
# 'Functional ECO 1: revision 2 on the released database', section
# 6.4), and sizing alone left it there. The repair here therefore works
# to EDIT_SETUP_MARGIN and uses buffers, so that the first routing
# already routes the buffered nets.
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] ne "PLACED" &&
      ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
foreach mode {func capture shift} {
  sta::clear_sta
  read_sdc $::env(SDC_DIR)/sre_chip_$mode.sdc
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(EDIT_SETUP_MARGIN) -max_passes 50 \
    -sequence "sizeup,swap,buffer,clone"
  # The lockup latches borrow, so the worst slack alone reads 0 ns: the
  # endpoints list shows the flops' paths.
  report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end \
    -slack_max $::env(EDIT_SETUP_MARGIN)
}

# --------------------------------------------------------------------
# Legal places, holds taken off
# --------------------------------------------------------------------

# The released cells are still locked, so only new cells move, and a
# released cell that repair resized would show here as an overlap.
detailed_placement -max_displacement {600 600}

# The keep-outs over the clock wires (eco_apply.py) have served.
set keep_outs 0
foreach blockage [$block getBlockages] {
  if {[odb::dbIntProperty_find $blockage eco1_keep_out] ne "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr keep_outs
  }
}
puts "keep-outs taken out: $keep_outs"
check_placement -verbose

foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set report [open $stage_dir/repair.rpt w]
puts $report [format "%-40s %8d" "cells added by repair" [expr {[llength [$block getInsts]] - $before}]]
close $report
sta::clear_sta
read_sdc $::env(SDC_DIR)/sre_chip_func.sdc
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The repair's buffers join the list of new cells.
set handle [open $::env(NEW_CELLS) a]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_cells [$inst getName]]} {
    puts $handle [$inst getName]
  }
}
close $handle

write_db $::env(OUTPUT_DB)
