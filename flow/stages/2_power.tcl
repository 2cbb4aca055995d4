# Power grid
source flow/stages/load.tcl

source flow/$level/power.tcl
pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_stage 2_power
