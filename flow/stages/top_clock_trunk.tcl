# Shape of the top's clk_core tree: the trunk from the southwest pin to the
# point where the partitions' branches part, and each branch to a partition's
# clock pin, with every net's routed length by layer and the arrival at each
# partition pin at SS on extracted wires.
#
# The specification (Gianyar-IDG specification, section Clocks) plans a
# buffered trunk on M6 and M7 from the pin to the die centre and a tree from
# there to the four partition pins, each the same depth. This report shows
# how far the routed tree has that shape. It judges nothing; it stops on a
# partition pin that the port does not reach through buffers alone, or on
# a tree net without routing.

set corners {slow}
set ::clock_tree_built 1
source flow/stages/top_load.tcl
read_spef [require_file $results/top_finish.spef]

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set port_net [[$block findBTerm clk_core] getNet]

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Routed length of a net on each layer (um), read from its wire. After a
# via the path goes on in the via's other layer.
proc layer_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "clock net [$net getName] has no routing"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set layer ""
  set previous {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      12 {
        break
      }
      0 - 1 - 2 {
        set layer [[$decoder getLayer] getName]
        set previous {}
      }
      4 - 5 {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne {}} {
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($::dbu)}]
          dict set lengths $layer [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0) + $length}]
        }
        set previous $point
      }
      6 - 7 {
        set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      }
    }
  }
  return $lengths
}

proc format_lengths {lengths} {
  set total 0.0
  set upper 0.0
  set text {}
  foreach layer [lsort [dict keys $lengths]] {
    set length [dict get $lengths $layer]
    set total [expr {$total + $length}]
    if {$layer in {M6 M7}} {
      set upper [expr {$upper + $length}]
    }
    if {$length >= 0.05} {
      lappend text [format "%s %.1f" $layer $length]
    }
  }
  return [list $total $upper [join $text ", "]]
}

# Buffers from the port to each partition's clock pin
set chains {}
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  set net [[$block findInst $partition] findITerm $partition_clock_pin]
  set net [$net getNet]
  set chain {}
  while {$net ne $port_net} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || [llength $chain] > 32} {
      error "$partition/$partition_clock_pin is not reached from clk_core through buffers alone"
    }
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict set chains $partition $chain
}

# The trunk is the part of the chains that all four share.
set trunk {}
set first [dict get $chains u_part0]
for {set index 0} {$index < [llength $first]} {incr index} {
  set inst [lindex $first $index]
  set shared 1
  dict for {partition chain} $chains {
    if {[lindex $chain $index] ne $inst} {
      set shared 0
    }
  }
  if {!$shared} {
    break
  }
  lappend trunk $inst
}
if {[llength $trunk] == 0} {
  error "the partitions' clock pins share no buffer"
}

set report_file $results/reports/top_clock_trunk.rpt
set out [open $report_file w]
puts $out [format "clk_core tree of %s, die centre at (%.1f, %.1f) um" [$block getName] $centre_x $centre_y]
puts $out "\nTrunk: the port's net and the buffers that every partition branch shares"
set nets [list $port_net]
foreach inst $trunk {
  lappend nets [[$inst findITerm Y] getNet]
}
set trunk_total 0.0
set trunk_upper 0.0
foreach net [lrange $nets 0 end-1] inst $trunk {
  lassign [format_lengths [layer_lengths $net]] total upper text
  set trunk_total [expr {$trunk_total + $total}]
  set trunk_upper [expr {$trunk_upper + $upper}]
  lassign [location $inst] x y
  puts $out [format "  net %-28s %6.1f um (%s)" [$net getName] $total $text]
  puts $out [format "  buffer %-25s %-22s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] $x $y]
}
lassign [location [lindex $trunk end]] split_x split_y
puts $out [format "  trunk wire %.1f um, %.1f%% of it on M6 and M7; it parts %.1f um (x) and %.1f um (y) from the die centre" \
  $trunk_total [expr {100.0 * $trunk_upper / $trunk_total}] [expr {abs($split_x - $centre_x)}] [expr {abs($split_y - $centre_y)}]]

puts $out "\nBranches: from the trunk's last buffer to each partition's clock pin (a branch's nets also feed\nthe taps that leave it, and their wire counts in full)"
dict for {partition chain} $chains {
  set branch [lrange $chain [llength $trunk] end]
  set branch_total 0.0
  set branch_upper 0.0
  set steps {}
  foreach inst [concat [list [lindex $trunk end]] $branch] {
    lassign [format_lengths [layer_lengths [[$inst findITerm Y] getNet]]] total upper text
    set branch_total [expr {$branch_total + $total}]
    set branch_upper [expr {$branch_upper + $upper}]
  }
  foreach inst $branch {
    lassign [location $inst] x y
    lappend steps [format "%s (%.0f, %.0f)" [$inst getName] $x $y]
  }
  set pin [get_pins $partition/$partition_clock_pin]
  set arrival [get_property $pin arrival_max_rise]
  puts $out [format "  %s: %d buffers below the trunk, %d from the port; its nets hold %.1f um of wire, %.1f%% on M6 and M7; arrival %.1f ps at SS" \
    $partition [llength $branch] [llength $chain] $branch_total [expr {100.0 * $branch_upper / $branch_total}] $arrival]
  puts $out "    [join $steps { -> }]"
}
close $out
puts [read [open $report_file]]
