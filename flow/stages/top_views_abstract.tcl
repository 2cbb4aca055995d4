# Abstract, netlist and constraints of the routed top
set corners {slow}
set ::clock_tree_built 1
source flow/stages/top_load.tcl

set views $results/views
file mkdir $views

# Every layer that the top uses is closed over its whole area, so the chip
# reaches the pins from outside only.
write_abstract_lef -bloat_occupied_layers $views/$level.lef
write_verilog -remove_cells $fill_cells $views/$level.v

write_sdc $views/$level.func.sdc
set sdc_file [require_file $shift_sdc]
read_constraints 0
write_sdc $views/$level.shift.sdc
