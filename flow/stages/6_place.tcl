# Timing-driven global and detailed placement
source flow/stages/load.tcl

# The placement that the chains were stitched by stands and is only refined,
# so the chains stay short. A full timing-driven placement would also take
# out the scan_en tree's buffers.
set routability [expr {$place_routability ? "-routability_driven" : ""}]
global_placement -timing_driven {*}$routability -incremental -density $place_density
estimate_parasitics -placement
repair_design

# The long nets that repair_design has just buffered for slew are sized and
# rebuffered for setup here, ahead of the clock tree, so that the slack read
# at placement is the one that the later steps start from.
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
file mkdir $results/reports
set report $results/reports/6_place.rpt
file delete $report
foreach command {
  report_design_area
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -group_path_count 10 -format end}
  {report_checks -path_delay max -fields {slew cap fanout} -digits 1}
} {
  tee -file $report -append $command
}

write_stage 6_place
