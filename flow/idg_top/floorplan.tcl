# Top floorplan: partitions along the north edge, two bank rows and the spine below

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

set row_height 0.27
set site_width 0.054
set m4_pitch 0.048
set m5_pitch 0.048
set m6_pitch 0.064
set partition_x_grid 0.144

# Partitions and banks by name
set partitions {}
set banks {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $partition_master} {
    if {![regexp {^u_part(\d)$} [$inst getName] -> index]} {
      error "partition [$inst getName] is not named u_partN"
    }
    dict set partitions $index $inst
  } elseif {$master_name eq $bank_master} {
    if {![regexp {(?:^|[./])u_bank(\d+)(?:[./]|$)} [$inst getName] -> index]} {
      error "bank [$inst getName] is not named u_bankN"
    }
    dict set banks $index $inst
  }
}
if {[dict size $partitions] != 4 || [dict size $banks] != 16} {
  error "expected 4 partitions and 16 banks, found [dict size $partitions] and [dict size $banks]"
}

set partition_db [[dict get $partitions 0] getMaster]
set partition_width [microns [$partition_db getWidth]]
set partition_height [microns [$partition_db getHeight]]
set bank_db [[dict get $banks 0] getMaster]
set bank_width [microns [$bank_db getWidth]]
set bank_height [microns [$bank_db getHeight]]

# Outline
# The width is the four partitions, the three channels between them and the
# extra width of the settings, which brings the outline to 1.6:1 inside the
# die-area goal (run 026). The partition row centres on the core, and the
# bank groups spread evenly over it, so that each corridor between two bank
# groups gains a quarter of the extra width. The height stacks the north strip, a partition, the upper bank row, the spine,
# the lower bank row and the south strip, with the halos between them.
set slot_width [expr {$partition_width + $partition_channel}]
set core_width [snap_up [expr {4 * $partition_width + 3 * $partition_channel + $core_extra_width}] [expr {8 * $site_width}]]
set core_height [snap_up [expr {$north_height + 2 * $partition_halo + $partition_height + $macro_halo_y + 2 * $bank_height \
  + 2 * $macro_halo_y + $spine_height + $macro_halo_y + $south_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "floorplan: partitions %.2f x %.2f um, banks %.2f x %.2f um" \
  $partition_width $partition_height $bank_width $bank_height]
puts [format "floorplan: die %.3f x %.3f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

set core_llx $core_margin_x
set core_lly $core_margin_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Partitions
# u_part0 to u_part3 stand west to east, below the north strip. Their x
# origins sit on 0.144 um, a multiple of the M3 and M5 pitches, and their y
# origins on the M6 pitch, so that their pins meet the top's tracks. On the
# M5 pitch alone, the M3 pins of u_part1 and u_part2 missed the top's M3
# tracks by 12 and 24 nm. Each origin is snapped down from the one before,
# so that no channel grows past 12 um.
set partition_y [snap_down [expr {$core_ury - $north_height - $partition_halo - $partition_height}] $m6_pitch]
set x [snap_down [expr {$core_llx + ($core_width - 4 * $partition_width - 3 * $partition_channel) / 2}] $partition_x_grid]
for {set index 0} {$index < 4} {incr index} {
  set inst [dict get $partitions $index]
  if {$index > 0} {
    set x [snap_down [expr {$x + $slot_width}] $partition_x_grid]
  }
  place_macro -macro_name [$inst getName] -location [list $x $partition_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set halo_dbu [expr {round($partition_halo * $dbu)}]
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# Bank groups
# Group g holds banks 4g to 4g+3 under partition g: 4g and 4g+1 in the upper
# row, 4g+2 and 4g+3 in the lower row, west and east of the pin channel. The
# west bank is mirrored so that both turn their pins into the channel.
set upper_y [snap_down [expr {$partition_y - $partition_halo - $macro_halo_y - $bank_height}] $m4_pitch]
set lower_y [snap_down [expr {$upper_y - $macro_halo_y - $spine_height - $macro_halo_y - $bank_height}] $m4_pitch]
set spine_bottom [expr {$lower_y + $bank_height + $macro_halo_y}]
set spine_top [expr {$upper_y - $macro_halo_y}]
set channels {}
for {set group 0} {$group < 4} {incr group} {
  set group_middle [expr {$core_llx + ($group + 0.5) * $core_width / 4}]
  set channel_x [snap_down [expr {$group_middle - $bank_channel / 2}] $m5_pitch]
  set west_x [expr {$channel_x - $bank_width}]
  set east_x [expr {$channel_x + $bank_channel}]
  foreach {offset y} [list 0 $upper_y 2 $lower_y] {
    set west [dict get $banks [expr {4 * $group + $offset}]]
    set east [dict get $banks [expr {4 * $group + $offset + 1}]]
    place_macro -macro_name [$west getName] -location [list $west_x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
    lappend channels [list $channel_x $y]
  }
}
foreach inst [dict values $banks] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}] \
    [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}]
}

# Pin channels
# A channel carries the pins of its two banks only. The first crossbar level
# of its group is placed at the channel's spine end, outside it.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width
foreach channel $channels {
  lassign $channel channel_x y
  set channel_box [list $channel_x $y [expr {$channel_x + $bank_channel}] [expr {$y + $bank_height}]]
  create_blockage -region $channel_box
  lassign $channel_box x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($x1 * $dbu) && [$box xMax] <= round($x2 * $dbu) &&
        [$box yMax] > round($y1 * $dbu) && [$box yMin] < round($y2 * $dbu)} {
      odb::dbRow_destroy $row
    }
  }
}

# Regions
# Each region holds the registers of one part of the data flow. Their logic
# is flat after synthesis and follows the registers.
proc matching_cells {pattern except} {
  set insts {}
  foreach inst [$::block getInsts] {
    set inst_name [$inst getName]
    if {[regexp $pattern $inst_name] && ($except eq "" || ![regexp $except $inst_name])} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "no cells match $pattern"
  }
  return $insts
}

proc cells_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

proc make_region {name boxes insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  set box_area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    odb::dbBox_create $region [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] \
      [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: region %s holds %d cells of %.1f um2 in %.1f um2" \
    $name [llength $insts] [cells_area $insts] $box_area]
}

# Lane in the spine
# Each group's first crossbar level sits at the spine end of its channel, and
# the second level, the adder and the write data register in the middle.
# Left free, the placer pulls each write data bit toward the sixteen banks
# that it feeds and the adder's inputs toward the four groups, and the path
# between them spreads over the die.
proc spine_box {x_middle insts} {
  set width [expr {[cells_area $insts] / $::spine_density / ($::spine_top - $::spine_bottom)}]
  return [list [expr {max($::core_llx, $x_middle - $width / 2)}] $::spine_bottom \
    [expr {min($::core_urx, $x_middle + $width / 2)}] $::spine_top]
}

for {set group 0} {$group < 4} {incr group} {
  set channel_x [lindex $channels [expr {2 * $group}] 0]
  set insts [matching_cells "^u_lane\\.g_group\\\\?\\\[$group\\\\?\\\]" ""]
  make_region crossbar_level1_$group [list [spine_box [expr {$channel_x + $bank_channel / 2}] $insts]] $insts
}
set insts [matching_cells {^u_lane\.} {^u_lane\.g_group}]
make_region lane [list [spine_box [expr {($core_llx + $core_urx) / 2}] $insts]] $insts

# Pins
# Each subgrid stream pin stands on the north edge straight above the pin of
# its partition. clk_core and rst_core_n enter at the southwest corner, where
# the chip's spine drops them. All other pins form one row along the south
# edge (specification, Floorplan, Top pins).
set north_y $die_height
for {set index 0} {$index < 4} {incr index} {
  set inst [dict get $partitions $index]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match sg_* $pin]} {
      continue
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name "sg${index}_[string range $pin 3 end]" -layer $pin_layer_vertical \
      -location [list $x $north_y] -force_to_die_boundary
  }
}

set corner_x [expr {$core_llx + 2.0}]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $corner_x 0] -force_to_die_boundary
place_pin -pin_name rst_core_n -layer $pin_layer_vertical -location [list [expr {$corner_x + 1.0}] 0] -force_to_die_boundary

# South row
# From west to east: the west scan group, the tin_ pins, clk_noc and
# rst_noc_n on either side of the die's centre, the tout_ pins, and the east
# scan group, at south_pin_pitch on M5 tracks. The tile ports' data bits run
# in order, with their handshake next to the centre. Each chain's scan_in and
# scan_out stand side by side. A chain belongs to the end on its side of the
# centre, and each end group is ordered by the chains' positions, so that the
# wires from the pins to the chains run along the south strip without
# crossing: a partition's chain sits at its pin on that partition, one of the
# top's own chains at the middle of its band (see the scan stitch stage).
proc bus_pins {prefix} {
  set bits {}
  set others {}
  foreach port [get_ports "${prefix}*"] {
    set name [get_full_name $port]
    if {[regexp "^${prefix}data\\\[(\\d+)\\\]$" $name -> bit]} {
      lappend bits [list $bit $name]
    } else {
      lappend others $name
    }
  }
  set names {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend names [lindex $pair 1]
  }
  return [list $names [lsort $others]]
}

proc partition_pin_x {port_name} {
  set net [[$::block findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
      set box [$iterm getBBox]
      return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  return ""
}

set chain_x {}
foreach {clock first_chain chain_count} $scan_chain_clocks {
  set band_width [expr {$core_width / $chain_count}]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set band_middle [expr {$core_llx + ($chain + 0.5) * $band_width}]
    if {$clock eq "clk_noc"} {
      set band_middle [expr {$band_middle + 0.25 * $band_width}]
    }
    dict set chain_x [expr {$first_chain + $chain}] $band_middle
  }
}
set scan_ports [get_ports scan_in*]
for {set index 0} {$index < [llength $scan_ports]} {incr index} {
  if {[dict exists $chain_x $index]} {
    continue
  }
  set x [partition_pin_x "scan_in\[$index\]"]
  if {$x eq ""} {
    error "scan_in\[$index\] reaches neither a partition nor one of the top's own chains"
  }
  dict set chain_x $index $x
}
set die_centre [expr {$die_width / 2}]
set west_scan {scan_en}
set east_scan {}
foreach pair [lsort -real -index 1 [lmap {index x} $chain_x {list $index $x}]] {
  lassign $pair index x
  set names [list "scan_in\[$index\]" "scan_out\[$index\]"]
  if {$x < $die_centre} {
    lappend west_scan {*}$names
  } else {
    lappend east_scan {*}$names
  }
}
lappend east_scan scan_mode

lassign [bus_pins tin_] tin_bits tin_handshake
lassign [bus_pins tout_] tout_bits tout_handshake
set south_row [concat $west_scan $tin_bits $tin_handshake {clk_noc rst_noc_n} $tout_handshake $tout_bits $east_scan]

# M5 tracks lie at m5_track_offset plus a multiple of the pitch; the row's
# middle, between clk_noc and rst_noc_n, falls on the die's centre.
set step [expr {round($south_pin_pitch / $m5_pitch)}]
set centre_pin [lsearch -exact $south_row clk_noc]
set centre_track [expr {($die_centre - $m5_track_offset) / $m5_pitch - $step / 2.0}]
set first_track [expr {round($centre_track) - $centre_pin * $step}]
set x [expr {$m5_track_offset + $first_track * $m5_pitch}]
if {$x < $corner_x + 1.0 + $south_pin_pitch} {
  error "the south row of [llength $south_row] pins at $south_pin_pitch um reaches the corner pins"
}
foreach name $south_row {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $step * $m5_pitch}]
}
puts [format "floorplan: south row of %d pins from x %.3f to %.3f um" \
  [llength $south_row] [expr {$m5_track_offset + $first_track * $m5_pitch}] [expr {$x - $step * $m5_pitch}]]

# Every pin has its place now
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] pins have no place: [lrange $unplaced 0 4]"
}
