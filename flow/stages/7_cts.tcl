# Clock tree, then setup and hold repair at the slow and fast corners
set corners {slow fast}
source flow/stages/load_corners.tcl
source flow/stages/backend_report.tcl

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# A clock net that reaches the clock port through buffers alone, with no
# clock gate between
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

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port buffers
# Every switching port must meet a buffer first, and placement leaves some
# of the stream inputs straight on logic.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
detailed_placement

# Buffer macros off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Their clock pins come off before the tree is built and
# are hung on the register tree after it.
set clock_port [get_name [get_ports clk_core]]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne $clock_port} {
      error "[$inst getName]/$macro_clock_pin is not on $clock_port"
    }
    $iterm disconnect
    lappend macro_pins $iterm
  }
}

# Tree
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew

# Leaf buffers of the ungated tree
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [is_clock_buffer [$driver getInst]] && [is_ungated $net $clock_port]} {
    dict set leaves [[$driver getInst] getName] [center [[$driver getInst] getBBox]]
  }
}
if {[dict size $leaves] == 0} {
  error "the tree of $clock_port has no ungated leaf"
}

# Each macro gets a buffer of its own beside its clock pin, fed from the
# net above the nearest leaf buffer. On a leaf net the macro pin's load
# slowed the edge at every flop there.
set db [ord::get_db]
foreach iterm $macro_pins {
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
  set parent [[[$block findInst $nearest] findITerm A] getNet]
  set macro_name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$db findMaster $macro_clock_buffer] ${macro_name}_clock_buffer]
  set net [odb::dbNet_create $block ${macro_name}_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock: %s/%s on its own buffer from %s, leaf %.1f um away" \
    $macro_name $macro_clock_pin [$parent getName] [expr {$nearest_distance / double($dbu)}]]
}
detailed_placement

# Registers straight on the port
# The tree builder can leave a small clock without a tree. Every register
# must see at least one buffer, so such a net gets one.
set port_net [[$block findBTerm $clock_port] getNet]
set direct 0
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isSequential]} {
    incr direct
  }
}
if {$direct > 0} {
  insert_buffer -net $clock_port -buffer_cell $cts_fill_buffer -buffer_name clock_port_buffer -net_name clock_port_net
  puts "clock port: $direct registers on $clock_port, buffered"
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

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints 0
estimate_parasitics -placement

write_report 7_cts_tree {
  {report_clock_latency -scenes slow}
  {report_clock_skew -setup -scenes slow}
  {report_worst_slack -max}
  {report_worst_slack -min}
}

# Repair
# Setup is repaired in the functional mode as signed off, with scan_en held
# low, because the scan enable has the whole shift period. Hold on the chain
# links is then repaired with scan_en free, and hold in the functional mode
# last. Both corners are loaded throughout, so the fast corner's padding
# never breaks the slow corner's setup.
repair_design
repair_timing -setup -setup_margin $setup_margin

read_constraints 1
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent

read_constraints 0
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $max_hold_buffer_percent
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_backend 7_cts

write_stage 7_cts
