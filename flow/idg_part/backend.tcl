# Partition settings for the clock tree, routing and finish (times in ps)

set macro_clock_pin clk
set port_buffer BUFx2_ASAP7_75t_R

# Clock tree
# The tree is built in LVT from integer-drive buffers of the approved list.
# The skew bound leaves the partition's share of the 100 ps flat limit
# after OCV and the top's own skew.
set clock_min_routing_layer M4
set clock_wire_layer M5
set cts_buffers {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set cts_root_buffer BUFx12_ASAP7_75t_L
set cts_max_skew 30
set cts_fill_buffer BUFx4_ASAP7_75t_L
set macro_clock_buffer BUFx8_ASAP7_75t_L

# Repair
# Flat timing at the top reads hold inside a partition 4 to 6 ps worse than
# the partition alone, so hold is repaired to 10 ps here.
set setup_margin 0
set hold_margin 10
set max_hold_buffer_percent 10

# Routing
set routing_layer_adjustment 0.25
set detailed_route_time_limit 3600
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Sign-off modes
set shift_sdc constraints/idg_part.shift.sdc
