# Top clock trees: clk_core from the southwest pin to the registers, the
# banks and the partitions' clock pins, and the small clk_noc tree

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A clock net that reaches the port through buffers alone
proc is_ungated {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_clock_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

set clock_port [get_name [get_ports clk_core]]

# Banks off the tree
# Left on it, the banks and the partitions would share one macro tree, and
# the banks would be clocked well ahead of the registers around them. Their
# clock pins come off here and are hung on the register tree once it stands.
set bank_pins {}
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[$master getName] eq $bank_master} {
    set iterm [$inst findITerm $bank_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $clock_port} {
      error "[$inst getName]/$bank_clock_pin is not on $clock_port"
    }
    $iterm disconnect
    lappend bank_pins $iterm
  } elseif {[$master getName] eq $partition_master} {
    lappend partition_pins [$inst findITerm $partition_clock_pin]
  }
}
if {[llength $bank_pins] != 16 || [llength $partition_pins] != 4} {
  error "expected 16 bank and 4 partition clock pins, found [llength $bank_pins] and [llength $partition_pins]"
}

# Trees
# The partitions' clock pins stay on clk_core. The tree builder reads each
# one's insertion from its timing view (max_clock_tree_path) and clocks the
# pin that much earlier than the top's own registers.
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Ungated leaf buffers of the register tree
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL"} {
    continue
  }
  set net [$clock_iterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]] && [is_ungated $net $clock_port]} {
    dict set leaves [[$driver getInst] getName] [center [[$driver getInst] getBBox]]
  }
}
if {[dict size $leaves] == 0} {
  error "the tree of $clock_port has no ungated leaf"
}

# Bank clock buffers
# A bank lies up to 130 um from the nearest leaf buffer. One buffer near the
# leaf drives the wire to a second one at the bank's clock pin. The pair
# hangs on the ancestor of that leaf whose arrival leaves room for the pair
# and its wire, so that the bank is clocked with the registers of the leaf.
# Hung beside the leaf, the banks came 100 to 150 ps late.
proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
}

estimate_parasitics -placement
set db [ord::get_db]
foreach iterm $bank_pins {
  lassign [center [$iterm getBBox]] pin_x pin_y
  set nearest ""
  set nearest_distance inf
  dict for {name point} $leaves {
    set distance [expr {abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest $name
      set nearest_distance $distance
    }
  }
  set leaf [$block findInst $nearest]
  set distance_um [expr {$nearest_distance / double($dbu)}]
  set latest [expr {[clock_arrival $leaf] - $bank_pair_delay - $bank_wire_delay * $distance_um}]
  set parent [[$leaf findITerm A] getNet]
  while {1} {
    set upper [$parent getFirstOutput]
    if {$upper eq "NULL" || ![is_clock_buffer [$upper getInst]] || [clock_arrival [$upper getInst]] <= $latest} {
      break
    }
    set parent [[[$upper getInst] findITerm A] getNet]
  }

  set bank_name [[$iterm getInst] getName]
  lassign [dict get $leaves $nearest] leaf_x leaf_y
  set wire_net [odb::dbNet_create $block ${bank_name}_clock_wire]
  set net [odb::dbNet_create $block ${bank_name}_clock]
  $wire_net setSigType CLOCK
  $net setSigType CLOCK
  set driver [odb::dbInst_create $block [$db findMaster $bank_clock_buffer] ${bank_name}_clock_driver]
  [$driver findITerm A] connect $parent
  [$driver findITerm Y] connect $wire_net
  $driver setLocation $leaf_x $leaf_y
  $driver setPlacementStatus PLACED
  set buffer [odb::dbInst_create $block [$db findMaster $bank_clock_buffer] ${bank_name}_clock_buffer]
  [$buffer findITerm A] connect $wire_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "bank clock: %s from %s through two buffers, leaf %.1f um away" \
    $bank_name [$parent getName] $distance_um]
}
detailed_placement

# Registers straight on a clock port
# The tree builder can leave a small clock without a tree, and every
# register must see at least one buffer.
foreach port {clk_core clk_noc} {
  set port_net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      incr direct
    }
  }
  if {$direct > 0} {
    insert_buffer -net [$port_net getName] -buffer_cell $cts_fill_buffer \
      -buffer_name ${port}_port_buffer -net_name ${port}_port_net
    puts "clock port: $direct registers on $port, buffered"
  }
}

# Gated leaves without a buffer
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    insert_buffer -net [$net getName] -buffer_cell $cts_fill_buffer \
      -buffer_name [$inst getName]_leaf_buffer -net_name [$net getName]_leaf
    puts "gated leaf: [$inst getName] drove $sinks registers, buffered"
  }
}
