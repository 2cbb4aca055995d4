# Top fill, final checks, and timing on extracted wires in both modes
set corners {slow fast}
set ::clock_tree_built 1
source flow/stages/top_load.tcl
source flow/stages/backend_report.tcl

# Fill
# Only plain fillers go in after routing, because a decap's own metal can
# break spacing to the wires that are already there.
filler_placement $fill_cells
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $results/reports/top_finish_drc.rpt

write_stage top_finish
write_verilog $results/top_finish.v

# Timing on extracted wires
extract_parasitics -for_timing -ext_model_file $rcx_rules
write_spef $results/top_finish.spef
report_backend top_finish

# Scan shift
set sdc_file [require_file $shift_sdc]
read_constraints 0
write_report top_finish_shift {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns -min}
  {report_checks -path_delay min -scenes fast -format end -group_path_count 5}
  {report_checks -path_delay min -scenes slow -format end -group_path_count 5}
}
