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
# The partitions stay on it. The tree builder reads each one's insertion
# from its timing view (max_clock_tree_path) and clocks its pin that much
# earlier than the top's registers.
set bank_pins {}
set partition_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition_master} {
    incr partition_count
  }
  if {[$master getName] ne $bank_master} {
    continue
  }
  set iterm [$inst findITerm $bank_clock_pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $clock_port} {
    error "[$inst getName]/$bank_clock_pin is not on $clock_port"
  }
  $iterm disconnect
  lappend bank_pins $iterm
}
if {[llength $bank_pins] != 16 || $partition_count != 4} {
  error "expected 16 banks and 4 partitions, found [llength $bank_pins] and $partition_count"
}

# Trees
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Buffers of the register tree
# Every buffer that the clock port reaches through buffers alone, and the
# leaves among them, which drive registers
set tree_buffers {}
set leaves {}
set nets [list [[$block findBTerm $clock_port] getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_buffer $inst] && [[$iterm getMTerm] getName] eq "A"} {
      dict set tree_buffers [$inst getName] [center [$inst getBBox]]
      lappend nets [[$inst findITerm Y] getNet]
    } elseif {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]} {
      set driver [[$net getFirstOutput] getInst]
      dict set leaves [$driver getName] [center [$driver getBBox]]
    }
  }
}
if {[dict size $leaves] == 0} {
  error "the tree of $clock_port has no leaf"
}

# Bank clock buffers
# A bank's clock pin gets a buffer pair: a driver beside a buffer of the
# register tree, and a buffer at the pin at the end of the wire between
# them. Of the tree's buffers whose arrival leaves room for the pair, its
# wire and at most two delay buffers, the nearest is taken, and the delay
# buffers take up what it leaves over. The driver sits beside its tree
# buffer, because a long wire on a tree net would slow every register below
# it. Hung beside the nearest leaf, the banks came 100 to 150 ps late.
proc clock_arrival {name} {
  return [get_property [get_pins $name/Y] arrival_max_rise]
}

proc new_clock_buffer {name input x y} {
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::bank_clock_buffer] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

proc hang_on_tree {iterm target} {
  lassign [center [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance inf
  set closest ""
  set closest_spare inf
  dict for {name point} $::tree_buffers {
    set distance_um [expr {(abs([lindex $point 0] - $pin_x) + abs([lindex $point 1] - $pin_y)) / double($::dbu)}]
    set spare [expr {$target - $::bank_pair_delay - $::bank_wire_delay * $distance_um - [clock_arrival $name]}]
    if {$spare < -$::clock_delay_step / 2.0} {
      continue
    }
    if {$spare <= 2.5 * $::clock_delay_step && $distance_um < $best_distance} {
      set best $name
      set best_distance $distance_um
      set best_spare $spare
    }
    if {$spare < $closest_spare} {
      set closest $name
      set closest_spare $spare
      set closest_distance $distance_um
    }
  }
  if {$best eq ""} {
    if {$closest eq ""} {
      error "no buffer of the register tree is early enough for [[$iterm getInst] getName]"
    }
    set best $closest
    set best_spare $closest_spare
    set best_distance $closest_distance
  }
  set delays [expr {max(0, int(round($best_spare / $::clock_delay_step)))}]

  set bank_name [[$iterm getInst] getName]
  set tree_buffer [$::block findInst $best]
  lassign [dict get $::tree_buffers $best] x y
  set net [[$tree_buffer findITerm Y] getNet]
  for {set index 0} {$index < $delays} {incr index} {
    set net [new_clock_buffer ${bank_name}_clock_delay$index $net $x $y]
  }
  set net [new_clock_buffer ${bank_name}_clock_driver $net $x $y]
  set net [new_clock_buffer ${bank_name}_clock_buffer $net $pin_x $pin_y]
  $iterm connect $net
  puts [format "bank clock: %s from %s (%.1f ps) through %d delay buffers and a pair over %.1f um, %.1f ps to take up, target %.1f ps" \
    $bank_name $best [clock_arrival $best] $delays $best_distance $best_spare $target]
}

estimate_parasitics -placement
set register_arrivals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm ne "NULL" && [$clock_iterm getNet] ne "NULL"} {
    lappend register_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "register clock: mean arrival %.1f ps over %d registers at SS" $register_mean [llength $register_arrivals]]

# Banks ahead of the registers' mean arrival
foreach iterm $bank_pins {
  hang_on_tree $iterm [expr {$register_mean - $bank_clock_lead}]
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
