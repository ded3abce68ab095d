# ====================================================================
# cut_spacing.tcl   Via1 spacing that the router keeps
# ====================================================================

# The kit's Magic technology, which the LVS extraction reads, grows each
# Via1 cut by 5 nm and closes gaps of up to 105 nm on each side, so two
# cuts that face each other across 0.22 um, the kit's minimum Via1
# spacing, become one contact there and join their nets (scripts/
# via_pairs.py lists such pairs). The ECO's via round reroutes one net
# of each such pair with the router keeping Via1 cuts ECO_VIA1_SPACING
# apart. Only the plain spacing rule of the layer in that session's
# database changes; the kit's files and the 0.29 um rule for adjacent
# cuts stay. Set for the whole detailed route, the same rule stopped
# the router after its first pass (DRT-0206).
proc router_cut_spacing {layer_name spacing_um} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set target [expr {round($spacing_um * [$tech getDbUnitsPerMicron])}]
  set plain ""
  foreach rule [$layer getV54SpacingRules] {
    if {$plain == "" || [$rule getSpacing] < [$plain getSpacing]} {
      set plain $rule
    }
  }
  if {$plain == ""} {
    error "no spacing rule on $layer_name"
  }
  if {[$plain getSpacing] < $target} {
    puts "router spacing of $layer_name: [$plain getSpacing] to $target database units"
    $plain setSpacing $target
  }
}
