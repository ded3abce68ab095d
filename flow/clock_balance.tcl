# ====================================================================
# clock_balance.tcl   delay cells on early clock leaves
# ====================================================================

# Leaves that only drive registers or SRAMs are delayed toward the
# latest sink of their domain. SRAM pins end at the early end of the
# window, as planned.

# delay cell, its delay at the slow corner (ns), largest first
set balance_cells {
  sg13g2_dlygate4sd3_1 0.70
  sg13g2_dlygate4sd1_1 0.33
  sg13g2_buf_2         0.14
  sg13g2_buf_1         0.09
}

proc clock_leaf_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "no output on [$inst getName]"
}

# Puts a delay cell in front of the clock input of a leaf driver.
proc delay_leaf {driver master_name index} {
  set block [ord::get_db_block]
  set input ""
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      set input $iterm
    }
  }
  if {$input == ""} {
    return 0
  }
  set net [$input getNet]
  set name "clock_balance_$index"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set out [odb::dbNet_create $block ${name}_net]
  $out setSigType CLOCK
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  $input disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $out
  $input connect $out
  $driver setDoNotTouch $held
  foreach supply {VDD VSS} {
    [$inst findITerm $supply] connect [$block findNet $supply]
  }
  $inst setLocation {*}[$driver getLocation]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return 1
}

# Returns the number of delay cells added.
proc balance_clock_leaves {report_file domains skew_target} {
  global clock_domains balance_cells
  set report [open $report_file w]
  puts $report [format "%-10s %9s %9s %8s %8s" domain max_ns target_ns leaves cells]
  set index 0
  foreach {domain root} $clock_domains {
    if {$domain ni $domains} {
      continue
    }

    # latest flop or SRAM behind each leaf driver. Falling-edge flops
    # (the host receiver's) sit below an inverter and set the target
    # too, since they share the port skew window, but are not delayed.
    set leaves [dict create]
    set latest -1e9
    set half_period [expr {[get_property [get_clocks $domain] period] / 2}]
    foreach sink [clock_sinks $root] {
      lassign $sink iterm inverted kind
      if {$kind == "latch"} {
        continue
      }
      if {$inverted} {
        lassign [sink_arrival $iterm 1 $half_period] arrival slew
        set latest [expr {max($latest, $arrival)}]
        continue
      }
      lassign [sink_arrival $iterm 0 0] arrival slew
      set latest [expr {max($latest, $arrival)}]
      set driver [clock_leaf_driver $iterm]
      if {![dict exists $leaves $driver] || [dict get $leaves $driver] < $arrival} {
        dict set leaves $driver $arrival
      }
    }

    # Only drivers of registers alone are delayed, so no subtree moves.
    # A lockup latch on a leaf moves with the leaf's registers: its
    # half-cycle window is not affected, and a leaf left early for it
    # set the clk_in port skew.
    dict for {driver arrival} $leaves {
      foreach iterm [[[clock_output $driver] getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isOutputSignal] && ![$master isBlock] &&
            ![regexp {^sg13g2_(s?df|dllrq)} [$master getName]]} {
          dict unset leaves $driver
          break
        }
      }
    }

    set target [expr {$latest - $skew_target}]
    set delayed 0
    set before $index
    dict for {driver arrival} $leaves {
      set gap [expr {$target - $arrival}]
      if {$gap < 0.05} {
        continue
      }
      incr delayed
      foreach {cell delay} $balance_cells {
        while {$gap >= 0.8 * $delay} {
          if {![delay_leaf $driver $cell [expr {$index + 1}]]} {
            break
          }
          incr index
          set gap [expr {$gap - $delay}]
        }
      }
    }
    puts $report [format "%-10s %9.3f %9.3f %8d %8d" $domain $latest $target $delayed \
      [expr {$index - $before}]]
  }
  close $report
  return $index
}
