# ====================================================================
# macro_diodes.tcl   a diode beside each SRAM pin
# ====================================================================

# The SRAMs' abstracts give the router's antenna check the gate area of
# each input and no more: the metal inside the macro (up to 41% of the
# limit on an SRAM input) is out of its sight, so a net into an SRAM can
# break the kit's cumulative antenna rule in the GDS while check_antennas
# reads it clean. macro_diodes puts an sg13g2_antennanp beside each input
# of an SRAM, and beside each gate that an SRAM output drives, so that
# the diode joins the net on low metal. An input held by a tie cell of
# its own gets none: the placer puts that cell beside the pin, and its
# output diffusion joins the net as a diode would. A pin that already
# has a diode on its net within reach (macro_diode_reach um of an SRAM
# input, macro_diode_gate_reach um of a gate: a diode of an earlier call
# or of repair_antennas) gets no other, so that the call can follow each
# ECO pass and add only what the pass's new nets lack.
#
# The new diodes are placed at the pin, pushed out of the SRAM and its
# placement halo (40 um on the pin side, so that an input's diode comes
# 40 to 80 um from its pin); the caller legalizes them
# (detailed_placement) and runs global_connect.

set ::macro_diode_reach 100.0
set ::macro_diode_gate_reach 40.0

proc macro_diode_point {block iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# true when the net holds a diode within reach (um) of the point
proc macro_diode_near {net point reach dbu} {
  lassign $point x y
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set box [$inst getBBox]
    set dx [expr {max([$box xMin] - $x, $x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$dx + $dy <= $reach * $dbu} {
      return 1
    }
  }
  return 0
}

# true when a tie cell drives the net
proc macro_diode_tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] &&
        [regexp {^sg13g2_tie(hi|lo)$} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# The point moved out of the macro's box and of every placement blockage
# that holds it, across the macro edge nearest to the point.
proc macro_diode_outside {block macro point} {
  lassign $point x y
  set box [$macro getBBox]
  set distances [list \
    [list left   [expr {$x - [$box xMin]}]] [list right [expr {[$box xMax] - $x}]] \
    [list bottom [expr {$y - [$box yMin]}]] [list top   [expr {[$box yMax] - $y}]]]
  set side [lindex [lsort -real -index 1 $distances] 0 0]
  set moved 1
  while {$moved} {
    set moved 0
    set boxes [list $box]
    foreach blockage [$block getBlockages] {
      lappend boxes [$blockage getBBox]
    }
    foreach other $boxes {
      if {$x < [$other xMin] || $x > [$other xMax] || $y < [$other yMin] || $y > [$other yMax]} {
        continue
      }
      switch $side {
        left   { set x [expr {[$other xMin] - 1}] }
        right  { set x [expr {[$other xMax] + 1}] }
        bottom { set y [expr {[$other yMin] - 1}] }
        top    { set y [expr {[$other yMax] + 1}] }
      }
      set moved 1
    }
  }
  return [list $x $y]
}

proc macro_diode_add {block net point name} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master $name]
  lassign $point x y
  # the cell's origin at the point, less its own size toward the core
  $diode setLocation [expr {max($x - [$master getWidth] / 2, 0)}] [expr {max($y - [$master getHeight] / 2, 0)}]
  $diode setPlacementStatus PLACED
  # a net held from the resizer (dont_touch) takes its diode all the same
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  return $diode
}

# prefix: name of the new diodes; report: a file to which the count and
# each diode are appended. Returns the number of diodes added.
proc macro_diodes {prefix report_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach $::macro_diode_reach
  set report [open $report_file a]
  set inputs 0
  set sinks 0
  set index 0
  while {[$block findInst ${prefix}_$index] ne "NULL"} {
    incr index
  }
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  foreach macro $macros {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK} ||
          [$net getNonDefaultRule] ne "NULL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set point [macro_diode_point $block $iterm]
        if {[macro_diode_tied $net] || [macro_diode_near $net $point $reach $dbu]} {
          continue
        }
        set point [macro_diode_outside $block $macro $point]
        set diode [macro_diode_add $block $net $point ${prefix}_$index]
        puts $report [format "%s input %s/%s net %s" [$diode getName] [$macro getName] \
                        [[$iterm getMTerm] getName] [$net getName]]
        incr index
        incr inputs
      } elseif {[$iterm isOutputSignal]} {
        foreach sink [$net getITerms] {
          set gate [$sink getInst]
          set master [$gate getMaster]
          if {![$sink isInputSignal] || [$master isBlock] || [$master isPad] ||
              [$master getName] eq "sg13g2_antennanp"} {
            continue
          }
          set point [macro_diode_point $block $sink]
          if {[macro_diode_near $net $point $::macro_diode_gate_reach $dbu]} {
            continue
          }
          set diode [macro_diode_add $block $net $point ${prefix}_$index]
          puts $report [format "%s gate %s/%s driven by %s/%s net %s" [$diode getName] \
                          [$gate getName] [[$sink getMTerm] getName] [$macro getName] \
                          [[$iterm getMTerm] getName] [$net getName]]
          incr index
          incr sinks
        }
      }
    }
  }
  puts $report [format "diodes added: %d at macro inputs, %d at gates driven by macros" $inputs $sinks]
  close $report
  return [expr {$inputs + $sinks}]
}
