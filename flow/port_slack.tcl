# ====================================================================
# port_slack.tcl   worst setup and hold slack of each port group, and
#                  the worst setup endpoints that are not a lockup latch
# ====================================================================

# Reads INPUT_DB with the sign-off extraction SPEF_FILE at the one corner
# in CORNERS and the SDC of MODE, and prints one line a port group (the
# worst path from its inputs or to its outputs, setup and hold) and the
# three worst setup endpoints that are not a scan lockup latch (in func
# at the slow corner, paths between two flip-flops), whose
# setup the sign-off reads as 0 ns since the latch borrows. A group that
# has no timed path reads 'none'. This is a report for the integration
# notes; the sign-off's own slack check judges the design.

read_db $::env(INPUT_DB)
source flow/corners.tcl
source $::env(RC_TCL)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

set tag "$::env(MODE) $::env(CORNERS)"

proc worst {kind dir ports} {
  set objs [get_ports $ports]
  if {[llength $objs] == 0} {
    error "no port matches $ports"
  }
  set paths [find_timing_paths -$kind $objs -path_delay $dir -sort_by_slack -group_path_count 1 \
               -endpoint_path_count 1]
  set best ""
  foreach path_end $paths {
    set slack [get_property $path_end slack]
    if {$best eq "" || $slack < $best} {
      set best $slack
      set where "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
    }
  }
  if {$best eq ""} {
    return "none"
  }
  return "[format %+.3f $best] ns ($where)"
}

set groups {
  host          from {host_data* host_valid}
  ring_inputs   from {ring_data_in ring_frame_in}
  ring_outputs  to   {ring_data_out ring_frame_out}
  modulator     to   {mod_data* mod_valid mod_line_sync}
  scan_inputs   from {scan_in*}
  scan_outputs  to   {scan_out*}
}
foreach {name kind ports} $groups {
  puts "port $tag $name setup [worst $kind max $ports] hold [worst $kind min $ports]"
}

set count 0
foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  if {[string match scan_lockup* $endpoint]} {
    continue
  }
  puts [format "setup_endpoint %s %+.3f ns %s -> %s" $tag [get_property $path_end slack] \
          [get_full_name [get_property $path_end startpoint]] $endpoint]
  if {[incr count] >= 3} {
    break
  }
}
