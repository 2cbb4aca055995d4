# Timing view of the placed partition, one corner a session

# The view is written without the SDC's driving cells, which would otherwise
# be counted into every arc from a port.
set sdc_without_drivers 1
source flow/stages/load.tcl

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner $results/${design}_$corner.lib
