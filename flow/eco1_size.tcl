# ====================================================================
# eco1_size.tcl   setup sizing of the patch's cells after routing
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
# Only the cells that the ECO added may change size
# --------------------------------------------------------------------

# The released cells are locked in this database, and the ECO's own
# cells are placed, so the placement status tells them apart.
set held {}
set sized 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}

# Nets without a pin on an ECO cell are held too, so that a buffer or a
# clone goes only on the patch's own nets. Those are routed round the
# released wires, up to two and a half times their bounding box (run
# record 'Functional ECO 1: revision 2 on the released database',
# section 6.3), and sizing alone left up to 1.5 ns of setup there.
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set patch_net 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getPlacementStatus] eq "PLACED"} {
      set patch_net 1
      break
    }
  }
  if {!$patch_net} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}

# The patch's nets on the failing paths (those not held above) lose their wires, so that global
# routing gives them routes: the resizer buffers a net along its global
# route, and global routing leaves a routed net alone (RSZ-0074 and
# EST-0005 with the wires kept). Those nets are routed again anyway. The
# SPEF still gives each net its routed parasitics until repair changes
# it, and the changed nets take their global routes.
# The database keeps bus brackets escaped in instance names (a flop such
# as panel_height\[1\]_reg), and the timer gives them plain.
proc db_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance in the database for $name"
  }
  return $inst
}

set ::clock_tree_built 1
set failing_nets [dict create]
foreach mode $::env(SETUP_MODES) {
  sta::clear_sta
  read_sdc $::env(SDC_DIR)/sre_chip_$mode.sdc
  read_spef $::env(SPEF_FILE)
  foreach path_end [find_timing_paths -path_delay max -slack_max $::env(CLOSE_SETUP_MARGIN) \
                      -group_path_count 1000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [$pin instance]]
      # a port of the chip has no cell to size
      if {$name eq ""} {
        continue
      }
      set inst [db_inst $name]
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net ne "NULL" && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
        dict set failing_nets [$net getName] $net
      }
    }
  }
}
dict for {name net} $failing_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "patch nets on failing paths unrouted: [dict size $failing_nets]"

foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
sta::clear_sta
read_sdc $::env(SDC_DIR)/sre_chip_func.sdc
global_route -allow_congestion

# --------------------------------------------------------------------
# Released cells sized in place
# --------------------------------------------------------------------

# A released gate on a failing path may take a stronger cell of its kind
# where the wider outline fits in free sites to its right. Its origin
# stays, so no released cell moves, and the change is kept only where the
# endpoint gains slack and the worst slack does not fall.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {![string match CORE* [[$inst getMaster] getType]]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}

set kinds [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set usable 1
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern [$master getName]]} {
        set usable 0
      }
    }
    if {$usable && [regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$master getName] -> kind drive]} {
      dict lappend kinds $kind [list $drive $master]
    }
  }
}
set skip_kinds {sg13g2_dfrbpq sg13g2_sdfrbpq sg13g2_dfrbp sg13g2_sdfbbp sg13g2_dllrq sg13g2_slgcp sg13g2_lgcp
                sg13g2_dlygate4sd1 sg13g2_dlygate4sd2 sg13g2_dlygate4sd3 sg13g2_antennanp sg13g2_fill sg13g2_decap
                sg13g2_tiehi sg13g2_tielo sg13g2_sighold}

proc fits_in_place {inst width} {
  global occupied row_boxes
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + $width}]
  set in_row 0
  foreach row $row_boxes {
    lassign $row rx0 ry0 rx1 ry1
    if {$y0 >= $ry0 && $y0 < $ry1 && $x0 >= $rx0 && $x1 <= $rx1} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other [dict get $occupied $y0] {
    lassign $other ox0 ox1 name
    if {$name ne [$inst getName] && $ox0 < $x1 && $ox1 > $x0} {
      return 0
    }
  }
  return 1
}

proc widen_entry {inst} {
  global occupied
  set box [$inst getBBox]
  set y0 [$box yMin]
  set entries {}
  foreach other [dict get $occupied $y0] {
    if {[lindex $other 2] eq [$inst getName]} {
      set other [list [$box xMin] [$box xMax] [$inst getName]]
    }
    lappend entries $other
  }
  dict set occupied $y0 $entries
}

proc endpoint_slack {endpoint} {
  set path_end [lindex [find_timing_paths -path_delay max -to $endpoint -group_path_count 1] 0]
  return [get_property $path_end slack]
}

proc size_released_cells {margin limit} {
  global block kinds skip_kinds

  # candidates first, since a swap invalidates the paths found
  set candidates {}
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set name [get_full_name [$pin instance]]
      if {$name ne "" && ![dict exists $seen $name]} {
        dict set seen $name 1
        lappend candidates [list $endpoint $name]
      }
    }
  }

  set count 0
  foreach candidate $candidates {
    lassign $candidate endpoint name
    set inst [db_inst $name]
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set on_clock 1
      }
    }
    if {$on_clock || [string match *u_occ_* $name] || [string match *clock_* $name]} {
      continue
    }
    set old [$inst getMaster]
    if {![regexp {^(sg13g2_[a-z0-9]+)_([0-9]+)$} [$old getName] -> kind drive] || $kind in $skip_kinds} {
      continue
    }
    set before [endpoint_slack $endpoint]
    set worst [sta::worst_slack -max]
    # The released cells are held as dont_touch above, for repair_timing;
    # the hold is lifted for the trial swap alone.
    set held_here [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach choice [lsort -integer -index 0 [dict get $kinds $kind]] {
      lassign $choice larger master
      if {$larger <= $drive || ![fits_in_place $inst [$master getWidth]]} {
        continue
      }
      $inst swapMaster $master
      if {[endpoint_slack $endpoint] > $before + 0.001 && [sta::worst_slack -max] >= $worst - 0.0005} {
        widen_entry $inst
        puts "sized in place: $name [$old getName] -> [$master getName]"
        incr count
        break
      }
      $inst swapMaster $old
    }
    $inst setDoNotTouch $held_here
    if {$count >= $limit} {
      break
    }
  }
  return $count
}

foreach mode $::env(SETUP_MODES) {
  sta::clear_sta
  read_sdc $::env(SDC_DIR)/sre_chip_$mode.sdc
  # Nets that repair changes are estimated from placement: with the
  # global-routing estimate the resizer builds buffer trees along global
  # routes, and it stopped with RSZ-0074 on a routed net that was not on
  # a path listed above (access_addr[6], first closing round at 66495b1).
  estimate_parasitics -placement
  read_spef $::env(SPEF_FILE)
  repair_timing -setup -setup_margin $::env(CLOSE_SETUP_MARGIN) -max_passes 100 \
    -sequence "sizeup,swap,buffer,clone"
  report_worst_slack -max -digits 3
  set sized_released [size_released_cells $::env(CLOSE_SETUP_MARGIN) 300]
  puts "released cells sized in place: $sized_released"
  report_worst_slack -max -digits 3
}

# --------------------------------------------------------------------
# Legal places for resized cells, holds taken off
# --------------------------------------------------------------------

detailed_placement -max_displacement {600 600}
check_placement -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
global_connect
write_db $::env(OUTPUT_DB)
