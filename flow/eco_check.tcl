# ====================================================================
# eco_check.tcl   slack, loads and antennas of a rerouted ECO result
# ====================================================================

set mode   $::env(MODE)
set corner $::env(CORNERS)

read_db $::env(INPUT_DB)
source flow/corners.tcl

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set out [open $::env(CHECK_FILE) w]

# Hold and setup under the closing margins
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(CLOSE_HOLD_MARGIN) \
                    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  puts $out [format "hold %s %s %s %.4f" $mode $corner \
               [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
if {$corner eq "slow"} {
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(HOLD_CELL_SETUP_NEED) \
                      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    # lockup latches borrow, so their D pins read 0 ns
    set endpoint [get_property $path_end endpoint]
    if {[string first / [get_full_name $endpoint]] >= 0 &&
        [regexp {^sg13g2_dl[hl]} [get_property [get_cells -of_objects $endpoint] ref_name]]} {
      continue
    }
    set kind [expr {[get_property $path_end slack] < $::env(CLOSE_SETUP_MARGIN) ? "setup" : "guard"}]
    puts $out [format "%s %s %s %s %.4f" $kind $mode $corner \
                 [get_full_name $endpoint] [get_property $path_end slack]]
  }
}

# Loads, slews and fanouts of the signal nets, once
if {[info exists ::env(CHECK_NETS)] && $::env(CHECK_NETS) == 1} {
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] &&
                [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
        incr loads
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isPad] ||
        [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set pin_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if {$loads > 8} {
      puts $out "fanout $mode $corner $pin_name $loads"
    }
    # The limit depends on the driver, so eco_close.py compares.
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      error "net not found by the timer: [$net getName]"
    }
    set cap [$sta_net capacitance $scene max]
    if {$cap > 250e-15} {
      puts $out [format "load %s %s %s %s %.2f" $mode $corner $pin_name \
                   [[[$driver getInst] getMaster] getName] [expr {$cap * 1e15}]]
    }
  }
  sta::redirect_file_begin $::env(CHECK_FILE).slew
  report_check_types -max_slew -violators
  sta::redirect_file_end
  set input [open $::env(CHECK_FILE).slew]
  while {[gets $input line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      continue
    }
    # pads are judged against their own tables
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst ne "NULL" && [[$inst getMaster] isPad]} {
      continue
    }
    puts $out "slew $mode $corner $pin"
  }
  close $input
}

# Antenna ratios, as the router's check reads them
if {[info exists ::env(CHECK_ANTENNA)] && $::env(CHECK_ANTENNA) == 1} {
  check_antennas -report_file $::env(CHECK_FILE).antenna
  set input [open $::env(CHECK_FILE).antenna]
  set net ""
  set pin ""
  set listed {}
  while {[gets $input line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[string match "*(VIOLATED)*" $line] && ![dict exists $listed $net/$pin]} {
      dict set listed $net/$pin 1
      puts $out "antenna $mode $corner $net $pin"
    }
  }
  close $input
}

close $out
