# Top grid: M1 and M2 rails and M5 straps for the top's own cells, an M8 and
# M9 mesh over everything, pins on M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and mesh
# M6 and M7 carry no straps and stay free for signals. The M5 straps meet
# the M8 straps through stacks where they cross. The deck wants 45 nm
# between V6 cuts and at most 640 nm of M6 height and M7 width, which the
# default arrays broke, so the stacks are held to one column of six cuts at
# an 80 nm pitch. The cut pitch between M8 and M9 keeps those vias at the
# spacing that the deck asks for.
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The VDD and VSS straps stand half a pitch apart (56 M5 tracks), so that
# the stacks down to the rails of the two nets fall in different columns
# and each column of stacks blocks the M4 tracks beside one net's rails only.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.568 -pitch 5.4 -offset 0.3
# The M8 pairs are set so that one pair runs over the last rows below the
# partitions. The partitions' grid cuts an M8 strap that comes within about
# 2 um of a partition outside the channels (seen with straps ending 1.8 um
# below: cut; 2.2 um below: kept), so the upper strap of that pair ends
# 2.2 um below them. With the first pair centred 2.0 um above the core
# edge, as before, the VDD strap of that pair was cut, and the rows below
# the partitions, which hold the repair buffers on the partitions' south
# pins, drew VDD up 20 um of M5 from the pair below: the top of run 016
# failed static IR drop there (VDD 2.05% at the channel of u_part1). The
# lowest pair may then start below the core edge, inside the die.
set m8_width 1.6
set m8_spacing 1.0
set m8_pitch 21.6
set m8_partition_clearance 2.2
set core_lly [expr {[[$block getCoreArea] yMin] / double([$block getDefUnits])}]
set partition_lly [expr {[[[$block findInst u_part0] getBBox] yMin] / double([$block getDefUnits])}]
set m8_pair_top [expr {$partition_lly - $m8_partition_clearance}]
set m8_first_centre [expr {$m8_pair_top - $m8_width - $m8_spacing - $m8_width / 2.0 - $core_lly}]
set m8_offset [expr {round(fmod($m8_first_centre, $m8_pitch) * 1000.0) / 1000.0}]
if {$m8_offset < 0} {
  set m8_offset [expr {$m8_offset + $m8_pitch}]
}
puts [format "power: M8 pairs from %.3f um above the core edge, pitch %.1f um" $m8_offset $m8_pitch]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
# M9 runs at half the M8 pitch. The sign-off's static analysis draws each
# partition's current at its centre, and in run 011 u_part0 and u_part3,
# whose centres lie 8.6 um from the nearest strap, dropped 3.1% against the
# 1.9 to 2.0% of the two partitions with a strap within 3 um.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08} -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Banks
# The M5 straps cross the banks and drop onto their M4 supply bars.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid banks -layers {M4 M5}

# Partitions
# Their horizontal M6 supply pins meet the vertical M9 straps through stacks
# where they cross, two columns wide so that the M7 in them stays under the
# deck's 640 nm width.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -orient {R0} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 2
