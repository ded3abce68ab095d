# ====================================================================
# eco1_buffer.tcl   a buffer behind each slow driver on a failing path
# ====================================================================

# The last trimming round of revision 2 (eco1.mk, trim stage). Its
# failing paths run through released drivers that the ECO's routing
# loaded with long wires, such as a nor4_1 whose released net was routed
# again at 0.085 pF (2.06 ns of delay at the slow corner). The closing
# rounds hold every released cell and net, and no wider cell fits in
# place beside such a driver, so this pass puts a buffer right beside the
# driver's output, which then drives only that buffer, and the buffer
# drives the net. Released cells stay where they are (legalize in
# eco_session.tcl moves only the new buffers).
#
# A driver qualifies when its output slew at the slow corner is over
# BUFFER_SLEW (ns) on a path under CLOSE_SETUP_MARGIN, in any mode of
# SETUP_MODES, all found before the first change. sg13g2_buf_4 and
# sg13g2_buf_8 are tried, and the better one stays if it reads better
# than no buffer. The nets changed here are read on placement estimates
# until they are routed.

source flow/eco_session.tcl

set report [open $::env(STAGE_DIR)/buffer.rpt w]
set slew_limit $::env(BUFFER_SLEW)
set margin $::env(CLOSE_SETUP_MARGIN)
set buffer_cells {sg13g2_buf_4 sg13g2_buf_8}
set dbu [$block getDbUnitsPerMicron]

proc endpoint_slack {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
  return [get_property $path_end slack]
}

# The one load of the driver's net after insert_buffer is the new buffer.
proc new_buffer {driver_pin} {
  set net [$driver_pin getNet]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver_pin} {
      return [$iterm getInst]
    }
  }
  error "no buffer behind [[$driver_pin getInst] getName]"
}

# A trial buffer comes out again with the driver back on its own net, so
# that the net keeps its name (remove_buffers keeps the buffer's input
# net instead).
proc undo_buffer {driver_pin buffer net} {
  set trial_net [$driver_pin getNet]
  odb::dbInst_destroy $buffer
  $driver_pin disconnect
  odb::dbNet_destroy $trial_net
  $driver_pin connect $net
}

# candidates first, in every mode, on the extracted parasitics alone
set candidates {}
set seen [dict create]
foreach mode $::env(SETUP_MODES) {
  sta::clear_sta
  read_sdc $::env(SDC_DIR)/sre_chip_$mode.sdc
  estimate_parasitics -placement
  read_spef $::env(SPEF_FILE)
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 1000 \
                      -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name $pin]
      # a port of the chip has no driver cell to buffer
      if {[get_full_name [$pin instance]] eq "" || [dict exists $seen $name] || [get_property $pin slew_max] <= $slew_limit} {
        continue
      }
      dict set seen $name 1
      lappend candidates [list $mode $endpoint $name [get_property $path_end slack] \
                            [get_property $pin slew_max]]
    }
  }
}

# Each buffer goes in with the session on the last mode's constraints.
# The two sizes are tried against each other (both read the changed nets
# on placement estimates, which for the longest such net gave 0.049 pF
# against 0.075 pF extracted), and the better one stays if it beats no
# buffer.
set added 0
foreach candidate $candidates {
  lassign $candidate mode endpoint pin_name path_slack slew
  set slash [string last / $pin_name]
  # The database keeps bus brackets escaped in instance names (a flop such
  # as panel_height\[1\]_reg), and the timer gives them plain.
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "no instance in the database for the driver $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL" ||
      [string match *u_occ_* [$inst getName]] || [string match *clock_* [$inst getName]]} {
    puts $report "left: $pin_name (clock, rule or clock-control net)"
    continue
  }
  # A pad's output to its bond pad is a port net, which has no wires and
  # takes no buffer (insert_buffer finds no driver on it: RSZ-3002).
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    puts $report "left: $pin_name (port net)"
    continue
  }
  # the database's name, brackets escaped, is the timer's pattern for it
  set net_name [$net getName]
  lassign [$inst getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set before [endpoint_slack $endpoint]
  set best_cell ""
  foreach cell $buffer_cells {
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] \
      -location $location -buffer_name eco1_trim_buf_ -net_name eco1_trim_net_
    set buffer [new_buffer $iterm]
    set slack [endpoint_slack $endpoint]
    if {$best_cell eq "" || $slack > $best_slack + 0.001} {
      set best_cell $cell
      set best_slack $slack
    }
    undo_buffer $iterm $buffer $net
  }
  # A buffer that reads no better than none stays out (seen on a pad's
  # input to a DDR capture flop, where either size lost 0.37 ns).
  if {$best_slack <= $before + 0.001} {
    puts $report [format "left: %s (%s reads %.3f ns with a buffer, %.3f ns without)" \
                    $pin_name $endpoint $best_slack $before]
    continue
  }
  insert_buffer -buffer_cell $best_cell -net [get_nets $net_name] \
    -location $location -buffer_name eco1_trim_buf_ -net_name eco1_trim_net_
  set buffer [new_buffer $iterm]
  puts $report [format "%s %s behind %s (%s, slew %.3f ns), on %s's path to %s at %.3f ns" \
                  [$buffer getName] $best_cell $pin_name [[$inst getMaster] getName] $slew $mode \
                  $endpoint $path_slack]
  incr added
}
set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
puts $report [format "worst setup in %s after, changed nets on placement estimates: %.3f ns at %s" \
                [lindex $::env(SETUP_MODES) end] [get_property $worst slack] \
                [get_full_name [get_property $worst endpoint]]]

legalize
puts $report "buffers added: $added"
close $report
write_result
