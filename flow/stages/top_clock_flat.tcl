# Flat clock insertion and skew at the slow corner, from the clk_core port
# to every register and macro clock pin, the partitions' insides included

set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set partition_views build/idg_part/views
set_thread_count $::env(THREADS)

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib*]] 0]
  }
}
read_liberty [require_file $platform/lib/NLDM/fakeram7_256x256.lib]
read_liberty [require_file $platform/lib/NLDM/fakeram_256x128.lib]

# The partition enters as its routed netlist, not as its timing view.
read_verilog [require_file $partition_views/idg_part.v]
read_verilog [require_file $results/top_finish.v]
link_design idg_top

set ::clock_tree_built 1
read_sdc [require_file constraints/idg_top.func.sdc]
set_propagated_clock [all_clocks]
read_spef [require_file $results/top_finish.spef]
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $partition [require_file $partition_views/idg_part_slow.spef]
}

# Latency and skew over every register and macro clock pin
# First with the constraints' derates, then without them, as the
# specification's limits are given.
file mkdir $results/reports
set report $results/reports/top_clock_flat.rpt
file delete $report
set commands {
  {report_clock_latency -clock clk_core}
  {report_clock_latency -clock clk_noc}
  {report_clock_skew -setup}
  {report_clock_skew -hold}
}
foreach command $commands {
  tee -file $report -append $command
}
unset_timing_derate
tee -file $report -append {puts "\nWithout derates"}
foreach command $commands {
  tee -file $report -append $command
}
