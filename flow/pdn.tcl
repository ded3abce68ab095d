# ====================================================================
# pdn.tcl   core ring, straps, rails and SRAM grid
# ====================================================================

set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source flow/views.tcl

# --------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground

# bond pads in front of supply pads
add_global_connection -net VDD   -inst_pattern {u_bond_.*_vdd_.*}   -pin_pattern {^pad$}
add_global_connection -net VSS   -inst_pattern {u_bond_.*_vss_.*}   -pin_pattern {^pad$}
add_global_connection -net IOVDD -inst_pattern {u_bond_.*_iovdd_.*} -pin_pattern {^pad$}
add_global_connection -net IOVSS -inst_pattern {u_bond_.*_iovss_.*} -pin_pattern {^pad$}

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}

# TopMetal2 lines wider than 5 um need 5 um beside a parallel run over
# 50 um, so the ring halves stand exactly that far apart.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} \
  -widths {10.0 10.0} -spacings {5.0 5.0} -core_offsets {10.0 10.0} \
  -connect_to_pads

add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 \
  -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 \
  -offset 13.6 -extend_to_core_ring

add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# --------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, so Metal5 stripes cross
# them and climb to the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -grid_over_boundary -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
          RM_IHPSG13_2P_512x32_c2_bm_bist}

add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0

add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# The pad ring's I/O supplies have no core grid. They enter the die at
# their bond pads, which carry the nets' block pins.
set block [ord::get_db_block]
foreach name {IOVDD IOVSS} {
  set net [$block findNet $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match u_bond_* [$inst getName]]} {
      continue
    }
    set top_layer NULL
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$top_layer == "NULL" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel]} {
          set top_layer $layer
        }
      }
    }
    set box [$inst getBBox]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $top_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $bpin setPlacementStatus FIRM
  }
}

# --------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------

set failures 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $stage_dir/grid_$net.rpt} message]} {
    puts "FAIL: $net grid: $message"
    incr failures
  }
}

# TopMetal2 lines wider than 5 um, side by side over 50 um, 5 um apart
set dbu   [$block getDbUnitsPerMicron]
set wide {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] != "TopMetal2"} {
        continue
      }
      if {min([$box getDX], [$box getDY]) > 5 * $dbu} {
        lappend wide [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set spacing_errors 0
for {set i 0} {$i < [llength $wide]} {incr i} {
  lassign [lindex $wide $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $wide]} {incr j} {
    lassign [lindex $wide $j] bx0 by0 bx1 by1
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {max($ax0, $bx0) - min($ax1, $bx1)}]
    set gap_y [expr {max($ay0, $by0) - min($ay1, $by1)}]
    if {($run_x > 50 * $dbu && $gap_y > 0 && $gap_y < 5 * $dbu) ||
        ($run_y > 50 * $dbu && $gap_x > 0 && $gap_x < 5 * $dbu)} {
      incr spacing_errors
      puts "FAIL: TopMetal2 lines [lindex $wide $i] and [lindex $wide $j] closer than 5 um"
    }
  }
}
if {$spacing_errors > 0} {
  incr failures
}

# every supply pin of every cell on a net
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr floating
      if {$floating <= 20} {
        puts "FAIL: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}

set report [open $stage_dir/pdn.rpt w]
puts $report [format "%-28s %8d" "floating_supply_pins" $floating]
puts $report [format "%-28s %8d" "grid_failures" $failures]
puts $report [format "%-28s %8d" "topmetal2_wide_lines" [llength $wide]]
puts $report [format "%-28s %8d" "topmetal2_spacing_errors" $spacing_errors]
close $report

if {$floating > 0 || $failures > 0} {
  error "power grid incomplete"
}

write_db $stage_dir/sre_chip.odb
