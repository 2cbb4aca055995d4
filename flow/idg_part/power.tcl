# Partition grid: M1 and M2 rails, M5 and M6 straps, pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The rails are doubled on M2 as the kit's own grid does, because the M1
# rails alone are too narrow to land the via stacks from M5.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing -pitch $m5_strap_pitch \
  -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Buffers
# The core's M5 straps run on over the buffers and drop onto their M4 supply
# bars there.
define_pdn_grid -name buffers -voltage_domains CORE -macro -cells $macro_master \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid buffers -layers {M4 M5}
