# Top global route and repair on its wires
set corners {slow fast}
set ::clock_tree_built 1
source flow/stages/top_load.tcl
source flow/stages/backend_report.tcl

# Global route
# The margins on M2 and M3 are kept for pin access and may be used up in a
# few places. The stage stops ahead of the detailed route wherever a gcell
# edge needs more tracks than it has.
proc check_overflow {route_log} {
  set short ""
  foreach {line count} [regexp -all -inline {(\d+) edges short of tracks} $route_log] {
    set short $count
  }
  if {[regexp {exceed the adjusted capacity by \d+ tracks; all have free tracks} $route_log]} {
    set short 0
  }
  if {$short eq ""} {
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $route_log -> total]} {
      error "global route: no congestion figures in its output"
    }
    set short $total
  }
  if {$short != 0} {
    error "global route: $short gcell edges are short of tracks"
  }
  puts "global route: no gcell edge is short of tracks"
}

file mkdir $results/reports
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Channel ends
# Where a bank channel meets the spine, the banks' read data, write data and
# addresses cross the spine's own buses. The global route takes less of the
# capacity there, so that it sends no more wires through than the detailed
# route can take.
set bank_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    set box [$inst getBBox]
    lappend bank_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set bank_boxes [lsort -real -index 0 $bank_boxes]
set spine_low [lindex [lsort -real -unique [lmap box $bank_boxes {lindex $box 3}]] 0]
set spine_high [lindex [lsort -real -unique [lmap box $bank_boxes {lindex $box 1}]] end]
set upper_row [lsearch -all -inline -real -index 1 $bank_boxes $spine_high]
foreach {west east} $upper_row {
  set box [list [expr {[lindex $west 2] - $channel_end_margin}] $spine_low \
    [expr {[lindex $east 0] + $channel_end_margin}] $spine_high]
  foreach {layer adjustment} $channel_end_adjustments {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
  puts "global route: channel end [format {%.2f %.2f %.2f %.2f} {*}$box] adjusted"
}
tee -variable route_log {global_route -allow_congestion -verbose -congestion_report_file $results/reports/top_global_route_congestion.rpt}
puts $route_log
check_overflow $route_log
estimate_parasitics -global_routing
write_report top_global_route_first {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns -max}
  {report_tns -min}
}

# Repair on global routes
global_route -start_incremental
# The clock sinks stay put through the buffering and the final
# legalization. Nets whose slew lies within slew_margin percent of the limit
# are repaired too: in run 012 two write data nets that hop over the upper
# bank row read 330 and 336 ps against 320 once routed, and their drivers
# stood where the routed repair could not grow them.
set clock_cells [clock_tree_cells]
set_cells_status $clock_cells LOCKED
repair_design -slew_margin $global_route_slew_margin
set_cells_status $clock_cells PLACED
repair_timing -setup -setup_margin $setup_margin

# Scan shift setup
# In the shift mode scan_mode selects the reset bypass, and rst_core_n then
# reaches the reset of every register, a tree that the functional repair
# never sees. Only cells on failing paths are changed, because with its
# 10 ns period the shift mode would otherwise have every other cell sized
# down.
#
# Hold on the chain links, and from scan_in and to scan_out, is repaired in
# the shift mode itself. With scan_en and scan_mode left open instead, every
# functional path through the scan muxes and the reset bypass is timed for
# hold as well: run 012's first try took 27,638 hold buffers (14.1% of cell
# area) and ended at -341 ps of setup at global route.
set sdc_file [require_file $shift_sdc]
read_constraints 0
repair_timing -setup -few_cells -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent
set sdc_file [require_file $::env(SDC)]
read_constraints 0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent
set clock_cells [clock_tree_cells]
set_cells_status $clock_cells LOCKED
detailed_placement
set_cells_status $clock_cells PLACED
check_placement -verbose
tee -variable route_log {global_route -end_incremental -verbose -congestion_report_file $results/reports/top_global_route_congestion.rpt}
puts $route_log
estimate_parasitics -global_routing
report_backend top_global_route
write_stage top_global_route
check_overflow $route_log
check_clock_sinks $clock_sink_max_distance
