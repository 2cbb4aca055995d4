# idg_part, scan shift mode (ASAP7 units: ps, fF)

set_units -time ps -capacitance fF

# Core clock at the tester's 100 MHz
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Test controls
# Shift holds the scan enable and the reset bypass high for the whole load and unload
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The buffer macros have a typical view only, so they take 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers and loads
# The layout sets sdc_no_drivers while it writes the partition's timing views,
# because a driving cell on the clock port would be counted into every arc.
if {![info exists ::sdc_no_drivers] || !$::sdc_no_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Every port at 4,000 ps on the tester's side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set data_in [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $data_in
set_input_delay {*}$core -min 0 $data_in
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
