# Top detailed route on the repaired global route
set corners {slow fast}
set ::clock_tree_built 1
source flow/stages/top_load.tcl

# Partition pin tracks
# The partitions' origins are snapped to the M5 pitch alone, so the M3 pins
# on the south edges of some of them lie off the top's M3 tracks, and the
# router finds no access to them. Such a partition gets M3 tracks of its own,
# on its own grid, across its width.
set m3_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] track_origin track_count track_step
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} {
    continue
  }
  set box [$inst getBBox]
  set shift [expr {[$box xMin] % $track_step}]
  if {$shift == 0} {
    continue
  }
  set first [expr {[$box xMin] + $track_origin % $track_step}]
  set count [expr {[$box dx] / $track_step}]
  $m3_grid addGridPatternX $first $count $track_step
  puts [format "partition tracks: %s gets %d M3 tracks from x = %.3f um" [$inst getName] $count [expr {$first / double($dbu)}]]
}

detailed_route -output_drc $results/reports/top_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_time_limit $detailed_route_time_limit -verbose 1

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_stage top_route
