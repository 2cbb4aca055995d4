# Global route, repair on its wires, detailed route
set corners {slow fast}
set ::clock_tree_built 1
source flow/stages/load_corners.tcl
source flow/stages/backend_report.tcl

# Global route
# The stage stops here on any overflow, ahead of the detailed route.
file mkdir $results/reports
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_layer_adjustment
global_route -congestion_report_file $results/reports/8_route_congestion.rpt
estimate_parasitics -global_routing
write_report 8_route_global {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns -max}
  {report_tns -min}
}

# Repair on global routes
# The same order as after the tree: setup in the functional mode, hold on
# the chain links with scan_en free, then functional hold.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
read_constraints 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent
read_constraints 0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent

# Last slew pass, with scan_en and scan_mode free
# Under the functional case values the scan enable tree is constant, so no
# repair sees its slew. The setup repair had left an INVx1 on 12 of its
# inverters, which read 418 ps at sign-off against 320 ps. The case values
# are taken off here, since a read of the SDC only adds to what is set.
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -slew_margin 10
read_constraints 0
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/reports/8_route_congestion.rpt
estimate_parasitics -global_routing
report_backend 8_route_repaired

# Detailed route
detailed_route -output_drc $results/reports/8_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_time_limit $detailed_route_time_limit -verbose 1

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_stage 8_route
