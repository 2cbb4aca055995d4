# Abstract, netlist and constraints of the routed partition
set corners {slow}
set ::clock_tree_built 1
source flow/stages/load_corners.tcl

set views $results/views
file mkdir $views

# Every layer that the partition uses is closed over its whole area, so the
# top reaches the pins from outside and crosses it on M7 alone.
write_abstract_lef -bloat_occupied_layers $views/$design.lef
write_verilog -remove_cells $fill_cells $views/$design.v

write_sdc $views/$design.func.sdc
set sdc_file [require_file $shift_sdc]
read_constraints 0
write_sdc $views/$design.shift.sdc
