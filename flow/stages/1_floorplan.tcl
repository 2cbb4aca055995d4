# Floorplan: outline, macros, pins and taps
source flow/stages/load.tcl

source flow/$level/floorplan.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer

tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width

# Cells of the netlist over the rows that macros, halos and channels leave
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
puts [format "floorplan: utilization %.3f, %.1f um2 of cells over %.1f um2 of rows" \
  [expr {$cell_area / $row_area}] $cell_area $row_area]

write_stage 1_floorplan
