# Abstract of the placed partition for the top's floorplan
source flow/stages/load.tcl

# Every layer that the partition uses is closed over its whole area, so the
# top routes across it on M7 alone and reaches its pins from outside.
write_abstract_lef -bloat_occupied_layers $results/$design.lef
