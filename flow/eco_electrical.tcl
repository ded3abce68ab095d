# ====================================================================
# eco_electrical.tcl   load and slew misses of the rerouted ECO result
# ====================================================================

# The ECO's new nets are routed after the repair passes, and a few take
# a long way round a full region (a hold cell's 365 um net routed in
# 1,611 um, 350 fF against its 300 fF limit). This round reads the
# extraction of the rerouted layout at the slow corner, and gives the
# driver of each net that breaks a load or slew limit a strong buffer
# beside it, which takes over the wire. The changed nets are then
# routed again, and the accept step judges the result.

set stage_dir $::env(STAGE_DIR)

read_db $::env(INPUT_DB)
source flow/corners.tcl
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
# the resizer reports each change to the global router (see repair.tcl)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
read_spef $::env(SPEF_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Violating pins as the timer lists them: PIN LIMIT VALUE SLACK (VIOLATED).
# A closing round gives its own list (PINS_FILE), which holds loads
# within the extraction margin of their limit too.
set pins {}
if {[info exists ::env(PINS_FILE)]} {
  set input [open $::env(PINS_FILE)]
  while {[gets $input line] >= 0} {
    lappend pins $line
  }
  close $input
} else {
  set report $stage_dir/electrical_violators.rpt
  sta::redirect_file_begin $report
  report_check_types -max_capacitance -max_slew -violators
  sta::redirect_file_end
  set input [open $report]
  while {[gets $input line] >= 0} {
    if {![string match "*(VIOLATED)*" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      error "unparsed violator line: $line"
    }
    lappend pins $pin
  }
  close $input
}

# Pads drive board loads that sign-off holds to their own tables, and
# clock nets belong to the tree: neither is buffered here.
set prefix [expr {[info exists ::env(BUFFER_PREFIX)] ? $::env(BUFFER_PREFIX) : "eco_load"}]
set buffered 0
set nets_done {}
set drivers_done {}
foreach pin_name $pins {
  # The timer lists a macro's bus pin as A_ADDR[0], which only the plain
  # name finds; a register's pin is found either way. A listed pin that
  # neither finds stops the round, since it would be left unrepaired.
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {$pin eq ""} {
    error "violator pin not found: $pin_name"
  }
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set net_name [get_full_name $net]
  if {[dict exists $nets_done $net_name]} {
    continue
  }
  dict set nets_done $net_name 1
  # The database keeps a bus bit's brackets escaped (table_write_data\[16\]).
  set db_net [$block findNet $net_name]
  if {$db_net eq "NULL"} {
    set db_net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
  }
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} {
    puts "left: $pin_name on $net_name (port or clock net)"
    continue
  }
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isPad] || [[$driver getMaster] isBlock] ||
      [$driver isDoNotTouch]} {
    puts "left: $pin_name on $net_name (pad, macro, held or undriven)"
    continue
  }
  # a driver's and a load's miss on one net count once
  if {[dict exists $drivers_done [$driver getName]]} {
    continue
  }
  dict set drivers_done [$driver getName] 1
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $::env(ECO_LOAD_BUFFER) -net $net \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${prefix}_$buffered -net_name ${prefix}_net_$buffered
  puts [format "%s on %s (driver %s %s): buffered" $pin_name $net_name \
          [$driver getName] [[$driver getMaster] getName]]
  incr buffered
}
puts "nets buffered: $buffered"

# only the new buffers move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
write_db $::env(OUTPUT_DB)

set count [open $stage_dir/electrical_round.txt w]
puts $count $buffered
close $count
