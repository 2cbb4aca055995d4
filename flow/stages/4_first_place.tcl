# First global placement, which the scan chains are stitched by
source flow/stages/load.tcl

# Timing weights the nets, but the netlist is left alone: buffers that the
# placer adds while cells still overlap would stay for good, and at the top
# they came to almost half the cell area.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density
estimate_parasitics -placement
report_worst_slack -max

write_stage 4_first_place
