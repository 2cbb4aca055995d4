# idg_top, functional mode (ASAP7 units: ps, fF)

set_units -time ps -capacitance fF

# Clocks
create_clock -name clk_core -period 937 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_noc -period 1111 [get_ports clk_noc]
set_clock_uncertainty -setup 35 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

# Test controls
# Scan shift and the reset bypass are off in functional use. A script that sets
# flow_scan_free leaves them open; the layout flow repairs the scan paths in
# the shift mode instead.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The tile banks have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
# Sign-off counts the partitions' abstract timing views as typical-only, so they take 10% as well
set partitions [get_cells {u_part0 u_part1 u_part2 u_part3}]
set_timing_derate -early 0.90 -cell_delay $partitions
set_timing_derate -late 1.10 -cell_delay $partitions

# Drivers and loads
# The layout sets sdc_no_drivers while it writes the top's timing views,
# because a driving cell on the clock ports would be counted into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]
set_load 8 [get_ports {tin_ready tout_data[*] tout_valid tout_last}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set noc [at_mean_arrival clk_noc]

# Subgrid streams, gridders adjacent
set stream_in [get_ports {sg*_data[*] sg*_valid sg*_last}]
set stream_out [get_ports {sg*_ready}]
set_input_delay {*}$core -max 375 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 375 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# Tile port, NoC stop farther away
set tile_in [get_ports {tin_data[*] tin_valid tin_last tout_ready}]
set tile_out [get_ports {tin_ready tout_data[*] tout_valid tout_last}]
set_input_delay {*}$noc -max 555 $tile_in
set_input_delay {*}$noc -min 0 $tile_in
set_output_delay {*}$noc -max 555 $tile_out
set_output_delay {*}$noc -min 0 $tile_out

# Scan ports, idle in this mode: partition and top core chains 0..119, NoC chains 120..127
set scan_core_in [get_ports {scan_en scan_mode}]
set scan_core_out {}
for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit < 120} {
        lappend scan_core_in [get_ports "scan_in\[$bit\]"]
        lappend scan_core_out [get_ports "scan_out\[$bit\]"]
    } else {
        lappend scan_noc_in [get_ports "scan_in\[$bit\]"]
        lappend scan_noc_out [get_ports "scan_out\[$bit\]"]
    }
}
set_input_delay {*}$core -max 375 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 375 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$noc -max 444 $scan_noc_in
set_input_delay {*}$noc -min 0 $scan_noc_in
set_output_delay {*}$noc -max 444 $scan_noc_out
set_output_delay {*}$noc -min 0 $scan_noc_out
# No register reads scan_in while scan_en is held low, and scan_out carries no
# defined value then (Gianyar-IDG interface, section Scan chains), so neither
# has a functional path. They are timed in the shift mode, and here only
# where flow_scan_free is set.
if {![info exists ::flow_scan_free] || !$::flow_scan_free} {
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to [get_ports {scan_out[*]}]
}

# Reset pins
# Both resets assert asynchronously and reach the reset synchronizers of both domains,
# so they are bounded as asynchronous inputs rather than timed to a clock.
set reset_pins [get_ports {rst_core_n rst_noc_n}]
set_max_delay 900 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Clock crossings
# Gray pointers into two-flop synchronizers and FIFO words read under a synchronized
# pointer are bounded at 900 ps, below the shorter period, and have no hold
# relation. A word is written at least two destination edges before its
# pointer says it is valid, so the storage read path can take the same bound.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
# The same bound for pointers and words from the core to the NoC side
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
