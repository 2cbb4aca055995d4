# Top settings for the clock tree, routing and finish (times in ps)

# Partition views
# The routed partition's hand-off views replace the placement abstract.
set partition_views build/idg_part/views
set macro_lefs [list $platform/lef/fakeram7_256x256.lef $partition_views/idg_part.lef]
set macro_corner_libs {}
foreach view_corner {slow typical fast} {
  dict set macro_corner_libs $view_corner \
    [list $platform/lib/NLDM/fakeram7_256x256.lib $partition_views/idg_part_$view_corner.lib]
}
set partition_netlist $partition_views/idg_part.v
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
set bank_clock_pin clk
set partition_clock_pin clk_core
set clock_min_routing_layer M5
set clock_wire_layer M5
# The tree's buffers are SLVT, the specification's fallback for a long tree
# taken for the whole register tree. In LVT the latest partition sink came
# at 606 ps flat at SS without derates (run 013 flow), over the 595 ps limit;
# with the same tree in SLVT it came at 525 ps, the routed setup before repair
# went from -49 to +20 ps and the hold buffers from 10.1% to 8.5% of cell
# area, for about 1,700 SLVT instances. The banks' buffer pairs, whose delay
# sets the banks' lead, and the fill buffers stay LVT.
set cts_buffers {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set cts_root_buffer BUFx12_ASAP7_75t_SL
set cts_max_skew 40
set cts_fill_buffer BUFx4_ASAP7_75t_L
set bank_clock_buffer BUFx12_ASAP7_75t_L
# Delay of a bank's buffer pair, of the wire between them a micron, and of
# one delay buffer, read off the placement estimates at SS
set bank_pair_delay 90
set bank_wire_delay 0.35
set clock_delay_step 30
# The banks are hung this far ahead of the registers' mean arrival, on
# placement estimates, and trimmed to their routed place in the ECO stage.
# A lower lead here hung them on leaf buffers that also drive partition
# pins, which moved the registers' arrivals (run 020).
set bank_clock_lead 80

# Repair
set setup_margin 5
set hold_margin 10
# The cap counts instances, and a hold buffer has about half the area of
# an average cell, so 15% of instances stays under the target of 10% of cell
# area. At 10% the first hold repair after the tree stopped (RSZ-0060).
set max_hold_buffer_percent 15

# The cells' slew limit at SS (max_transition), which the sign-off holds
set library_slew_limit 320
# Percent of the slew limit that the repair on global routes keeps in hand
set global_route_slew_margin 10
# Farthest a register or clock gate may stand from its clock driver after a
# repair (um). Registers that broke the clock slew limit stood 132 to 146 um
# away (run 011). With the planned pin row, a link slot's clock gate stood
# 87.7 um from its leaf buffer at the global route stage (run 024); the
# clock slew on that one wire is repaired in the ECO stage and judged at
# sign-off.
set clock_sink_max_distance 100

# Routing
set routing_layer_adjustments {M2-M3 0.15 M4-M7 0.0}
# Capacity taken off at each channel's end in the spine, from channel_end_margin
# um west of the channel to as far east of it, between the bank rows. In run
# 031 the detailed route stopped with 1,399 violations, 967 of them within
# 20 um of one channel end on M2 to M4; with these adjustments the same
# placement routed clean in 15 rounds, for 21 ps of setup at global route.
set channel_end_margin 10.0
set channel_end_adjustments {M2 0.35 M3 0.35 M4 0.2}
set detailed_route_time_limit 4200
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Sign-off modes
set shift_sdc constraints/idg_top.shift.sdc
