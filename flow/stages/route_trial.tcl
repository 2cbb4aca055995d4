# Trial global route of a placed level, for its congestion map and timing.
# It writes reports and guides only, never a stage database.
source flow/stages/load.tcl
source flow/$level/backend.tcl

set trial $results/trial
file mkdir $trial

# Placed timing
estimate_parasitics -placement
tee -file $trial/route_trial.rpt {report_worst_slack -max}
tee -file $trial/route_trial.rpt -append {report_tns -max}

# Global route with the stage's own layer adjustments
foreach {layers adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
tee -variable route_log "global_route -allow_congestion -verbose -guide_file $trial/route_trial.guide \
  -congestion_report_file $trial/route_trial_congestion.rpt"
puts $route_log
# The router's summary lines, picked by a hook of the tool's
source tools/hooks/route_summary.tcl
set route_file [open $trial/route_trial.rpt a]
foreach line [route_summary $route_log] {
  puts $route_file $line
}
close $route_file

# Timing on the global routes
estimate_parasitics -global_routing
tee -file $trial/route_trial.rpt -append {report_worst_slack -max}
tee -file $trial/route_trial.rpt -append {report_tns -max}
tee -file $trial/route_trial.rpt -append {report_checks -path_delay max -format end -group_path_count 10}
