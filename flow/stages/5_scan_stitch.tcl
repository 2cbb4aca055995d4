# Scan chains stitched by location, scan_en on a buffer tree
source flow/stages/load.tcl

# Chains of one clock each. A clock's flops are cut into vertical bands of
# equal count, west to east, and each band is one chain: up its western half
# and down its eastern half, so that both ends of a chain lie at the south
# edge under the band. A partition's chain pins stand there; the top's stand
# in the two end groups of its south row, joined along the south strip.

proc is_listed {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Clock root of a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    set input NULL
    foreach candidate [[$driver getInst] getITerms] {
      set pin [[$candidate getMTerm] getName]
      if {[$candidate isInputSignal] && ($pin eq "A" || $pin eq "CLK")} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of_port {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Scan flops by clock
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_root [$inst findITerm CLK]]
  if {$clock eq ""} {
    error "scan flop [$inst getName] has no clock port behind it"
  }
  dict lappend scan_flops $clock $inst
}

set db [ord::get_db]
set tie_cells {}
set chain_table {}
foreach {clock first_chain chain_count} $scan_chain_clocks {
  if {![dict exists $scan_flops $clock]} {
    error "no scan flops on $clock"
  }
  set flops [dict get $scan_flops $clock]
  set flop_count [llength $flops]
  if {$flop_count > $chain_count * $scan_chain_max_length} {
    error "$flop_count flops on $clock do not fit $chain_count chains of $scan_chain_max_length"
  }

  set by_x {}
  foreach inst $flops {
    lappend by_x [list $inst {*}[location [$inst findITerm CLK]]]
  }
  set by_x [lsort -integer -index 1 $by_x]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set begin [expr {($chain * $flop_count) / $chain_count}]
    set end [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]
    set band [lrange $by_x $begin $end]
    set middle [expr {[llength $band] / 2}]
    set up [lsort -integer -index 2 [lrange $band 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $band $middle end]]
    set order {}
    foreach entry [concat $up $down] {
      lappend order [lindex $entry 0]
    }

    # A chain never ends on a synchronizer's first stage, so move such a
    # flop further in.
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      if {![is_listed [[lindex $order $last] getName] $scan_no_chain_end]} {
        break
      }
    }
    if {$last < [llength $order] - 1} {
      set tail [lindex $order $last]
      set order [lreplace $order $last $last]
      lappend order $tail
    }
    if {[is_listed [[lindex $order end] getName] $scan_no_chain_end]} {
      error "chain [expr {$first_chain + $chain}] can only end on a synchronizer"
    }

    # Stitch
    set index [expr {$first_chain + $chain}]
    set previous [net_of_port "scan_in\[$index\]"]
    foreach inst $order {
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set previous [output_net $inst QN]
    }

    # The RTL ties each scan output low until now: the tie comes off, and the
    # chain's last flop drives the port through the port buffer if there is
    # one, else through a new buffer.
    set out_net [net_of_port "scan_out\[$index\]"]
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [is_tie [$driver getInst]]} {
      lappend tie_cells [$driver getInst]
      $driver disconnect
      set driver NULL
    }
    if {$driver eq "NULL"} {
      set buffer [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buffer_$index"]
      [$buffer findITerm A] connect $previous
      [$buffer findITerm Y] connect $out_net
      $buffer setLocation {*}[location [[lindex $order end] findITerm QN]]
      $buffer setPlacementStatus PLACED
    } else {
      set port_buffer [$driver getInst]
      set buffer_input [$port_buffer findITerm A]
      if {$buffer_input eq "NULL"} {
        error "scan_out\[$index\] is driven by [$port_buffer getName], neither a tie nor a buffer"
      }
      set tie_net [$buffer_input getNet]
      if {$tie_net ne "NULL"} {
        set tie_driver [$tie_net getFirstOutput]
        if {$tie_driver eq "NULL" || ![is_tie [$tie_driver getInst]]} {
          error "scan_out\[$index\] is driven by logic, not by a tie"
        }
        lappend tie_cells [$tie_driver getInst]
        $buffer_input disconnect
      }
      $buffer_input connect $previous
    }
    lappend chain_table [list $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}

# Ties left without loads
foreach tie [lsort -unique $tie_cells] {
  set loads 0
  foreach iterm [$tie getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      if {$loads == 0} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $tie
  }
}

# scan_en tree
# Each leaf buffer drives the scan enables of up to scan_enable_fanout flops
# that lie together, and the levels above group the buffers the same way
# until the port drives no more than that many.
proc build_tree {loads level} {
  set fanout $::scan_enable_fanout
  if {[llength $loads] <= $fanout} {
    return $loads
  }
  set group_count [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set columns [expr {int(ceil(sqrt($group_count)))}]
  set per_column [expr {([llength $loads] + $columns - 1) / $columns}]
  set sorted {}
  foreach load $loads {
    lappend sorted [list $load {*}[location $load]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set drivers {}
  for {set column 0} {$column < $columns} {incr column} {
    set strip [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
    for {set begin 0} {$begin < [llength $strip]} {incr begin $fanout} {
      set group [lrange $strip $begin [expr {$begin + $fanout - 1}]]
      set name "scan_enable_buffer_${level}_[llength $::scan_enable_buffers]"
      set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_buffer] $name]
      lappend ::scan_enable_buffers $buffer
      set net [odb::dbNet_create $::block "${name}_out"]
      [$buffer findITerm Y] connect $net
      set x 0
      set y 0
      foreach entry $group {
        set load [lindex $entry 0]
        if {[$load getNet] ne "NULL"} {
          $load disconnect
        }
        $load connect $net
        incr x [lindex $entry 1]
        incr y [lindex $entry 2]
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend drivers [$buffer findITerm A]
    }
  }
  return [build_tree $drivers [expr {$level + 1}]]
}

set scan_enable_buffers {}
set enable_loads {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend enable_loads [$inst findITerm SE]
  }
}
set enable_net [net_of_port scan_en]
foreach top_load [build_tree $enable_loads 0] {
  if {[$top_load getNet] ne "NULL"} {
    $top_load disconnect
  }
  $top_load connect $enable_net
}

puts "scan chains:"
puts [format "  %-6s %-10s %6s  %s" chain clock flops "first / last"]
foreach row $chain_table {
  lassign $row index clock count first last
  puts [format "  %-6d %-10s %6d  %s / %s" $index $clock $count $first $last]
}
puts "scan_en tree: [llength $scan_enable_buffers] buffers over [llength $enable_loads] flops"

write_stage 5_scan_stitch
