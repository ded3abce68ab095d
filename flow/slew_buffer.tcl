# ====================================================================
# slew_buffer.tcl   buffers behind weak drivers on failing setup paths
# ====================================================================

# Setup repair on the routed layout only sizes cells (repair.tcl), and
# sizing cannot mend a cell that comes in one size, such as
# sg13g2_a221oi_1, driving a long wire: on the scratch build of the run
# record 'Release 1.2 trial' the worst path held such a cell at 1.0 ns
# of slew on 49 fF. On each path of the mode at the slow corner with
# less than SETUP_MARGIN of slack (0 in the first round), a driver over SLEW_BUFFER_NS of slew and SLEW_BUFFER_FF of load gets a
# SLEW_BUFFER behind it, which insert_buffer places beside the driver,
# so that the weak cell drives only the buffer's input and the buffer
# drives the wire. The path's pins are read from the endpoint back to
# its startpoint, so the launching clock's tree is never touched. Then
# one round of sizing follows, as in repair.tcl.

set stage_dir $::env(STAGE_DIR)
set mode      $::env(MODE)
source flow/eco_session.tcl

set report [open $stage_dir/slew_buffer_$mode.rpt w]
puts $report "slew buffers, mode $mode, corner slow, extracted parasitics"
puts $report [format "worst setup slack before  %8.3f ns" [sta::worst_slack -max]]

set nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $::env(SETUP_MARGIN) \
                    -group_path_count 1000 -endpoint_path_count 1] {
  set start [get_property $path_end startpoint]
  foreach pin [[$path_end path] pins] {
    if {$pin == $start} {
      break
    }
    if {![$pin is_driver] || [get_property $pin slew_max] < $::env(SLEW_BUFFER_NS)} {
      continue
    }
    set net [get_nets -of_objects $pin]
    # the database keeps bus bits' brackets escaped
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst == "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [get_full_name [$pin instance]]]]
    }
    set db_net [$block findNet [get_full_name $net]]
    if {$db_net == "NULL"} {
      set db_net [$block findNet [string map {[ \\[ ] \\]} [get_full_name $net]]]
    }
    if {$inst == "NULL" || [$inst isDoNotTouch] || $db_net == "NULL" ||
        [$db_net isDoNotTouch] || [llength [$db_net getBTerms]] > 0} {
      continue
    }
    set load [$net capacitance [sta::cmd_scene] max]
    if {$load > $::env(SLEW_BUFFER_FF) * 1e-15} {
      dict set nets [get_full_name $net] \
        [list [get_full_name $pin] [get_property $pin slew_max] $load]
    }
  }
}

set count 0
dict for {name info} $nets {
  lassign $info pin slew load
  insert_buffer -buffer_cell $::env(SLEW_BUFFER) -net [get_nets $name] \
    -buffer_name slew_buffer_${mode}_$count -net_name slew_net_${mode}_$count
  puts $report [format "buffer %3d behind %-50s %6.3f ns on %6.1f fF" \
                  $count $pin $slew [expr {$load * 1e15}]]
  incr count
}
puts $report "buffers inserted          $count"
if {$count > 0} {
  legalize
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes 100 \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
  legalize
}
puts $report [format "worst setup slack after   %8.3f ns" [sta::worst_slack -max]]
close $report

write_result
