# idg_top, scan shift mode (ASAP7 units: ps, fF)

set_units -time ps -capacitance fF

# Both clocks at the tester's 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_noc -period 10000 [get_ports clk_noc]
set_clock_uncertainty -setup 35 [get_clocks clk_noc]
set_clock_uncertainty -hold 8 [get_clocks clk_noc]

# Test controls
# Shift holds the scan enable and the reset bypass high for the whole load and unload
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Every port at 4,000 ps on the tester's side, timed to the clock of its own domain
set core_in [get_ports {sg*_data[*] sg*_valid sg*_last scan_en scan_mode}]
set core_out [get_ports {sg*_ready}]
set noc_in [get_ports {tin_data[*] tin_valid tin_last tout_ready}]
set noc_out [get_ports {tin_ready tout_data[*] tout_valid tout_last}]
for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit < 120} {
        lappend core_in [get_ports "scan_in\[$bit\]"]
        lappend core_out [get_ports "scan_out\[$bit\]"]
    } else {
        lappend noc_in [get_ports "scan_in\[$bit\]"]
        lappend noc_out [get_ports "scan_out\[$bit\]"]
    }
}
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$noc -max 4000 $noc_in
set_input_delay {*}$noc -min 0 $noc_in
set_output_delay {*}$noc -max 4000 $noc_out
set_output_delay {*}$noc -min 0 $noc_out

# Reset pins
# Both resets assert asynchronously, so they are bounded as asynchronous inputs
# rather than timed to a clock. In test mode the synchronizers pass the pins
# straight through to every register's reset, so the bound here is the shift
# mode's port budget of 4 ns, not the functional 900 ps.
set reset_pins [get_ports {rst_core_n rst_noc_n}]
set_max_delay 4000 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# Clock crossings
# Gray pointers into two-flop synchronizers and FIFO words read under a synchronized
# pointer keep the functional bound of 900 ps and have no hold relation.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_noc] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_noc] -to [get_clocks clk_core]
# The same bound for pointers and words from the core to the NoC side
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_noc]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_noc]
