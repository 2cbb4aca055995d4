# Partition layout settings, by stage

set design idg_part
set macro_lefs [list $platform/lef/fakeram_256x128.lef]
set macro_libs [list $platform/lib/NLDM/fakeram_256x128.lib]

# Floorplan
set target_utilization 0.53
set core_aspect 0.975
set macro_master fakeram_256x128
set macro_channel 10.0
set macro_halo_x 2.0
set macro_halo_y 2.0
set min_routing_layer M2
set max_routing_layer M6
set pin_layer_vertical M5
set pin_layer_horizontal M4
# Pitch of the subgrid stream pins on the north edge (specification, Partition pins)
set stream_pin_pitch 0.288
set south_pin_layers {M3 M5}
# Width of the top's bank pair and its channel, which lie under the middle
# of the partition
set south_pin_keepout 90.0
set tap_distance 25
set min_row_width 14.0

# Power grid
set power_pin_layer M6
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3

# Scan
set scan_chain_max_length 400
set scan_chain_clocks {clk_core 0 20}
set scan_non_scan_cells {}
set scan_no_chain_end {}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Placement
set place_density 0.62
set place_routability 0
