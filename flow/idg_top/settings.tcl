# Top layout settings, by stage

set design idg_top
set macro_lefs [list $platform/lef/fakeram7_256x256.lef build/idg_part/idg_part.lef]
set macro_libs [list $platform/lib/NLDM/fakeram7_256x256.lib build/idg_part/idg_part_$corner.lib]

# Floorplan
set partition_master idg_part
# The channels between the partitions take the full 12 um that the
# specification allows, which widens the corridors between the bank groups.
set partition_channel 12.0
set bank_master fakeram7_256x256
set bank_channel 20.0
# Width beyond the partition row, which centres on the core. The bank groups
# spread evenly over the core, so the corridors between them widen and take
# logic out of the spine (run 021, attempt 3a; run 026).
set core_extra_width 15.0
set spine_density 0.45
# The spine is sized for the horizontal buses that meet in it (crossbar
# levels, queue heads, write data), not for its cells. On the partition row's
# width, global routing overflowed by 24,000 tracks at 16.2 um and by 3,800 at
# 32.4 um (run 004). With the wider core the corridors take part of the
# spine's logic, and 21.87 um gives 1.591:1 (run 026).
set spine_height 21.87
set south_height 12.15
# Rows between the north edge and the partitions hold the top's buffers on
# the subgrid streams, and the delay cells that hold repair adds there.
set north_height 3.24
set core_margin_x 2.16
set core_margin_y 2.16
set macro_halo_x 2.0
set macro_halo_y 2.0
set partition_halo 1.08
set min_routing_layer M2
set max_routing_layer M7
set pin_layer_vertical M5
set pin_layer_horizontal M4
# The south row's pitch and the M5 tracks' offset (specification, Top pins)
set south_pin_pitch 0.48
set m5_track_offset 0.012
set tap_distance 25
set min_row_width 14.0

# Power grid
set power_pin_layer M9

# Scan
# Chains 80 to 119 are the top's own on clk_core and 120 to 127 those on
# clk_noc. The reset synchronizers and the asynchronous-clear handshake
# flops have no scan twin and stay off the chains.
set scan_chain_max_length 400
set scan_chain_clocks {clk_core 80 40 clk_noc 120 8}
set scan_non_scan_cells {*_reset_sync.stage* u_tin_port.tin_ready* u_tout_port.tout_valid*}
set scan_no_chain_end {*.stage1*}
set scan_buffer BUFx4_ASAP7_75t_R
set scan_enable_fanout 24

# Placement
# The top is bound by its wires, not its cells, so its logic is spread thin
# and routability drives the final placement.
set place_density 0.35
set place_routability 1
