# Partition floorplan: buffer pairs along the north edge, datapath south of them

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_nearest {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc find_buffer {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master && [regexp "(^|\\.)${name}(\\.|$)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $::macro_master for $name, found [llength $found]"
  }
  return [lindex $found 0]
}

set row_height 0.27
set site_width 0.054
set m4_pitch 0.048
set m5_pitch 0.048

# Core size
set ibuf0 [find_buffer u_ibuf0]
set ibuf1 [find_buffer u_ibuf1]
set tbuf0 [find_buffer u_tbuf0]
set tbuf1 [find_buffer u_tbuf1]
set macro_master_db [$ibuf0 getMaster]
set macro_width [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_db getHeight] / double($dbu)}]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}

# Each pair blocks its two macros, the channel, the row halo on its inner
# side and the halo under it. The rest of the core holds the cells at the
# target utilization.
set pair_width [expr {2 * $macro_width + $macro_channel}]
set pair_blocked [expr {($pair_width + $macro_halo_x) * ($macro_height + $macro_halo_y)}]
set free_area [expr {$cell_area / $target_utilization}]
set core_area [expr {$free_area + 2 * $pair_blocked}]
set core_width [expr {sqrt($core_area / $core_aspect)}]

# The rows between the pairs hold the stream parser under the sg pins, so
# they must stay wide enough to keep their taps.
set least_width [expr {2 * $pair_width + 2 * $macro_halo_x + $min_row_width}]
if {$core_width < $least_width} {
  puts [format "floorplan: core widened from %.1f to %.1f um to keep the rows between the pairs" $core_width $least_width]
  set core_width $least_width
}

# The outline follows from the area at the plan's aspect, each side taken
# to the nearest grid step. The die has no ring, and the core gives up one
# row at the north and south edges only, so that the edge rails lie inside
# the die. With the rails on the die edge, the grid cut its straps short of
# the north rail, and the top row between the pairs drew its ground from one
# strap (1.58% drop against 1.0%).
set die_urx [snap_nearest $core_width [expr {8 * $site_width}]]
set die_ury [snap_nearest [expr {$die_urx * $core_aspect}] $row_height]
set core_llx 0.0
set core_lly $row_height
set core_urx $die_urx
set core_ury [expr {$die_ury - $row_height}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "floorplan: cells %.1f um2 / %.2f = %.1f um2, plus two buffer pairs %.1f um2 each" \
  $cell_area $target_utilization $free_area $pair_blocked]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_urx $die_ury $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_urx $die_ury] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Buffer pairs
# The input buffers pair up in the west and the transpose buffers in the
# east, each pair turning its pins into a shared channel. The pins lie on M4
# at multiples of 0.048 um from the origin, so an origin on the M4 pitch puts
# every pin on a track. R0 has the pins on the west edge, MY on the east.
set macro_y [snap_down [expr {$core_ury - $macro_height}] $m4_pitch]
set west_pair_x $core_llx
set east_pair_x [snap_down [expr {$core_urx - $pair_width}] $m5_pitch]
set channel_west_x [expr {$west_pair_x + $macro_width}]
set channel_east_x [expr {$east_pair_x + $macro_width}]

place_macro -macro_name [$ibuf0 getName] -location [list $west_pair_x $macro_y] -orientation MY -exact
place_macro -macro_name [$ibuf1 getName] -location [list [expr {$channel_west_x + $macro_channel}] $macro_y] -orientation R0 -exact
place_macro -macro_name [$tbuf0 getName] -location [list $east_pair_x $macro_y] -orientation MY -exact
place_macro -macro_name [$tbuf1 getName] -location [list [expr {$channel_east_x + $macro_channel}] $macro_y] -orientation R0 -exact

foreach inst [list $ibuf0 $ibuf1 $tbuf0 $tbuf1] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst \
    [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}] \
    [expr {round($macro_halo_x * $dbu)}] [expr {round($macro_halo_y * $dbu)}]
}

# Channels and their mouths
# The channels carry the buffers' pins only, so their rows are taken out.
# Below each channel the placer tends to pile up the cells that meet those
# pins. A soft blockage there keeps room for the wires and for the hold
# buffers that come later.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $min_row_width
set mouth_depth 6.0
foreach channel_x [list $channel_west_x $channel_east_x] {
  set channel_box [list $channel_x $macro_y [expr {$channel_x + $macro_channel}] $core_ury]
  create_blockage -region $channel_box
  lassign $channel_box x1 y1 x2 y2
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= round($x1 * $dbu) && [$box xMax] <= round($x2 * $dbu) &&
        [$box yMax] > round($y1 * $dbu) && [$box yMin] < round($y2 * $dbu)} {
      odb::dbRow_destroy $row
    }
  }
  create_blockage -soft -region [list \
    [expr {$channel_x - $macro_halo_x}] [expr {$macro_y - $macro_halo_y - $mouth_depth}] \
    [expr {$channel_x + $macro_channel + $macro_halo_x}] [expr {$macro_y - $macro_halo_y}]]
}

# Pins
# The subgrid stream enters on the north edge between the pairs. Everything
# else leaves on the south edge, where the top's logic and clock tree lie.
# The clock pin takes the middle of the south edge, and each scan chain's
# input and output sit together under the band of the core that the chain
# will be stitched through.
set stream_pins {}
set stream_controls {}
set south_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match sg_data* $name]} {
    lappend stream_pins $name
  } elseif {[string match sg_* $name]} {
    lappend stream_controls $name
  } elseif {![string match scan_in* $name] && ![string match scan_out* $name] && $name ne "clk_core"} {
    lappend south_pins $name
  }
}

# The stream pins stand on M5 tracks at the planned pitch, centred in the gap
# between the pairs, data bits in order and the handshake last, so that the
# top can stand its own pins straight above them.
set stream_pins [concat [lsort -dictionary $stream_pins] [lsort $stream_controls]]
set west_inner_x [expr {$west_pair_x + $pair_width + $macro_halo_x}]
set east_inner_x [expr {$east_pair_x - $macro_halo_x}]
set stream_pitch [snap_down $stream_pin_pitch $m5_pitch]
if {$stream_pitch * ([llength $stream_pins] - 1) > $east_inner_x - $west_inner_x} {
  error "the [llength $stream_pins] stream pins at $stream_pitch um do not fit between the pairs"
}
set stream_x [snap_down [expr {($west_inner_x + $east_inner_x) / 2 - $stream_pitch * ([llength $stream_pins] - 1) / 2.0}] $m5_pitch]
foreach name $stream_pins {
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $stream_x $die_ury] -force_to_die_boundary
  set stream_x [expr {$stream_x + $stream_pitch}]
}

# South pins clear of the straps
# The core ends one row from the die edge, and the M5 straps with their
# via stacks onto the edge rail come within 0.25 um of the pins' ends. With
# no row there, pins under a strap shorted to VSS, so the stretch of edge
# under each strap pair stays free.
set strap_clearance 0.2
set pair_span [expr {2 * $m5_strap_width + $m5_strap_spacing}]
set strap_stretches {}
set strap_exclusions {}
for {set strap_x $m5_strap_offset} {$strap_x < $die_urx} {set strap_x [expr {$strap_x + $m5_strap_pitch}]} {
  set from [expr {max(0.0, $strap_x - $strap_clearance)}]
  set to [expr {min($die_urx, $strap_x + $pair_span + $strap_clearance)}]
  lappend strap_stretches [list $from $to]
  lappend strap_exclusions -exclude [format "bottom:%.3f-%.3f" $from $to]
}

proc clear_of_straps {x} {
  foreach stretch $::strap_stretches {
    lassign $stretch from to
    if {$x > $from && $x < $to} {
      return [snap_up $to $::m5_pitch]
    }
  }
  return $x
}

set south_y 0.0
place_pin -pin_name clk_core -layer $pin_layer_vertical \
  -location [list [clear_of_straps [snap_down [expr {$die_urx / 2}] $m5_pitch]] $south_y] -force_to_die_boundary

lassign $scan_chain_clocks scan_clock first_chain chain_count
set band_width [expr {$core_width / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band_middle [expr {$core_llx + ($chain + 0.5) * $band_width}]
  place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
    -location [list [clear_of_straps [snap_down [expr {$band_middle - 0.5}] $m5_pitch]] $south_y] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
    -location [list [clear_of_straps [snap_down [expr {$band_middle + 0.5}] $m5_pitch]] $south_y] -force_to_die_boundary
}

# In the top, a pair of banks and its pin channel lie right under the middle
# of each partition, so the update pins keep to the two stretches of the
# south edge beside them, where the top's receive queues are placed. They
# take M3 as well as M5 to fit there.
set keepout_west [expr {$die_urx / 2 - $south_pin_keepout / 2}]
set keepout_east [expr {$die_urx / 2 + $south_pin_keepout / 2}]
set_io_pin_constraint -pin_names $south_pins -region bottom:*

place_pins -hor_layers $pin_layer_horizontal -ver_layers $south_pin_layers \
  -exclude bottom:$keepout_west-$keepout_east {*}$strap_exclusions -min_distance 2 -min_distance_in_tracks
