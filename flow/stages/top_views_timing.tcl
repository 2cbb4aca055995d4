# Parasitics and timing view of the routed top, one corner a session

# With several corners loaded, every view would get the slow corner's clock
# to output. The SDC's driving cells stay out, because the one on the clock
# ports would be counted into every arc.
set corners [list $::env(CORNER)]
set ::clock_tree_built 1
set ::sdc_no_drivers 1
source flow/stages/top_load.tcl

set corner $::env(CORNER)
set views $results/views
file mkdir $views
extract_parasitics -ext_model_file $rcx_rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef
write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
