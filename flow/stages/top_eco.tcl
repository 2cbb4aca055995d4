# Top timing repair on the routed database, ahead of fill
set corners {slow fast}
set ::clock_tree_built 1
source flow/stages/top_load.tcl
source flow/stages/backend_report.tcl

# Margins
# Extracted wires leave little between this stage and sign-off, so the
# margins are smaller than at placement. The sign-off's extraction of run 011
# read setup 7.5 ps worse than this stage's own (-4.0 ps against +3.55 ps, from
# u_part2/upd_mask[0] into u_link2), so setup kept 10 ps. On run 026's wider
# outline the repair stopped at that margin (+10.7 ps here, +10.2 ps at the
# sign-off, against +18.8 ps in run 019), on the same kind of path: a mask bit
# out of u_part3 fanned out through 17 buffers to u_link3's slots. The repair
# reports room to spare, so setup now keeps 25 ps; a trial on run 026's routed
# database reached +25.6 ps here with hold at FF unchanged (+10.2 ps) and the
# cell area 35 um2 smaller (run 028).
set eco_setup_margin 25
# This stage read hold at FF 4.3 ps better than the sign-off did on the same
# path in run 022 (+7.4 against +3.1 ps, into u_bank10's write data), and a
# partition's insides read a few ps worse in flat timing than alone, so hold
# keeps 10 ps here.
set eco_hold_margin 10
# Percent of the slew limit that the last slew repair keeps in hand
set eco_slew_margin 5

# Clock slew
# The sign-off's clock check holds register clock pins to 60 ps of slew at
# TT. In run 011 ten u_link0 registers that placement had pushed into the
# north strip, 130 um from their leaf buffer, read 151 ps. The constraints
# set no clock slew limit, so the repairs below never see it; the trees are
# evened out first, aiming at 55 ps at the slow corner, above which the
# typical slew lies.
set clock_slew_aim 55
source tools/hooks/clock_slew_repair.tcl
clock_slew_repair $clock_slew_aim $rcx_rules $min_routing_layer $max_routing_layer $detailed_route_time_limit

# Bank clock trim
# The banks are hung on the register tree at the tree stage, on placement
# estimates, 80 ps ahead of the registers. Routed, they came 35 to 70 ps
# earlier still, and the skew over every register and macro clock pin read
# 190.9 ps flat, against 100 ps (run 019). A trim on placement estimates fell
# short for that reason (run 020). Here each bank gets delay buffers between
# its pin buffer and its clock pin, chosen on extracted wires, so that it
# arrives bank_routed_lead ahead of the mean of the top's clk_core registers.
# The tree itself is left as it is, because moving the banks' hang point
# changed the registers' arrivals and the scan links' hold in run 020.
set bank_routed_lead 25
set bank_delay_buffer BUFx12_ASAP7_75t_L
set bank_trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

extract_parasitics -ext_model_file $rcx_rules
file mkdir $results/tmp
write_spef $results/tmp/bank_trim.spef
foreach corner $corners {
  read_spef -corner $corner $results/tmp/bank_trim.spef
}

proc is_clock_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc pin_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Top registers of clk_core
set register_arrivals {}
foreach pin [get_pins -quiet [all_registers -clock clk_core -clock_pins]] {
  set master [[[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster] getName]
  if {$master eq $bank_master || $master eq $partition_master || [string match ICG* $master]} {
    continue
  }
  lappend register_arrivals [pin_arrival [get_full_name $pin]]
}
if {[llength $register_arrivals] < 100} {
  error "bank trim: only [llength $register_arrivals] clk_core register pins found"
}
set register_arrivals [lsort -real $register_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set bank_target [expr {$register_mean - $bank_routed_lead}]
puts [format "bank trim: %d top registers at %.1f to %.1f ps, mean %.1f; bank target %.1f ps (SS, extracted)" \
  [llength $register_arrivals] [lindex $register_arrivals 0] [lindex $register_arrivals end] $register_mean $bank_target]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    puts [format "bank trim: partition pin %s/%s at %.1f ps" [$inst getName] $partition_clock_pin \
      [pin_arrival [$inst getName]/$partition_clock_pin]]
  }
}

# A buffer between a driver and its one load, placed at the driver
proc insert_after {driver_inst master name} {
  set input [[$driver_inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$input getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1} {
    error "bank trim: [$input getName] has [llength $loads] loads, expected one"
  }
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set load [lindex $loads 0]
  $load disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $load connect $output
  $buffer setLocation [[$driver_inst getBBox] xMin] [[$driver_inst getBBox] yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Take out a buffer that insert_after placed
proc remove_last {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set load ""
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  $load disconnect
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  $load connect $input
}

global_route -start_incremental
set trimmed {}
set touched_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} {
    continue
  }
  set bank [$inst getName]
  set pin $bank/$bank_clock_pin
  set net [[$inst findITerm $bank_clock_pin] getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![is_clock_buffer $driver]} {
    error "bank trim: $pin is driven by [$driver getName], not a clock buffer"
  }
  set before [pin_arrival $pin]
  lappend touched_nets $net

  # Whole delay buffers while one more stays short of the target, then the
  # last one's size, or none, for the nearest arrival
  set count 0
  set last $driver
  set short_arrival $before
  while {$short_arrival < $bank_target} {
    if {$count >= 12} {
      error "bank trim: $bank still short of its target after $count buffers"
    }
    set buffer [insert_after $last $bank_delay_buffer ${bank}_clock_trim$count]
    lappend trimmed $buffer
    set arrival [pin_arrival $pin]
    if {$arrival > $bank_target} {
      set best_master ""
      set best_error [expr {$bank_target - $short_arrival}]
      foreach master $bank_trim_masters {
        replace_cell [get_cells [$buffer getName]] $master
        set error [expr {abs([pin_arrival $pin] - $bank_target)}]
        if {$error < $best_error} {
          set best_error $error
          set best_master $master
        }
      }
      if {$best_master eq ""} {
        remove_last $buffer
        set trimmed [lrange $trimmed 0 end-1]
      } else {
        replace_cell [get_cells [$buffer getName]] $best_master
        incr count
      }
      break
    }
    set last $buffer
    set short_arrival $arrival
    incr count
  }
  puts [format "bank trim: %s from %.1f to %.1f ps through %d delay buffers, target %.1f ps (FF %.1f ps)" \
    $bank $before [pin_arrival $pin] $count $bank_target [get_property [get_pins $pin] arrival_min_rise]]
}

# Legalize the new buffers alone, then route their nets
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $trimmed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach net $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_time_limit $detailed_route_time_limit -verbose 1

# Repair on extracted wires
# The router's own repair extracts, repairs, routes the changed nets again
# and takes back any round that loses. OpenROAD's commands have no such
# step, so it stands in a hook of the tool's.
source tools/hooks/routed_repair.tcl
routed_repair $eco_setup_margin $eco_hold_margin $rcx_rules $min_routing_layer $max_routing_layer $detailed_route_time_limit

# Last slew misses
# In run 012 the routed repair left two write data nets that hop over the
# upper bank row at 330 and 336 ps, their BUFx3 drivers standing in crowded
# rows; the sign-off's extraction read the same. A BUFx4f in their place
# brings them to 283 ps.

# A buffer of the driver's own type halfway along a net with one load. It
# serves where the wire itself, not the driver, sets the slew.
proc insert_repeater {net_name load_pin master} {
  set net [$::block findNet $net_name]
  set load [$::block findITerm $load_pin]
  if {$net eq "NULL" || $load eq "NULL"} {
    error "slew eco: no net $net_name or pin $load_pin in the database"
  }
  set driver_box [[[$net getFirstOutput] getInst] getBBox]
  set load_box [[$load getInst] getBBox]
  set x [expr {([$driver_box xMin] + [$load_box xMin]) / 2}]
  set y [expr {([$driver_box yMin] + [$load_box yMin]) / 2}]

  set name ${net_name}_repeater
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType [$net getSigType]
  set repeater [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$repeater findITerm A] connect $net
  [$repeater findITerm Y] connect $output
  $load disconnect
  $load connect $output
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  return $repeater
}

# Cells of the same function and Vt as a master, with more area than it, on
# the approved list, smallest first. In run 031 a NOR2x1 and an INVx1 each
# left a lane register's D pin over the limit, 331 ps at sign-off, and only
# buffers were sized here then.
proc stronger_cells {family vt master} {
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x(p?\\d+(p\\d+)?f?)_ASAP7_75t_${vt}\$" $name]} {
      continue
    }
    if {[lsearch -exact $::dont_use $name] >= 0 || $name in [lmap entry $found {lindex $entry 0}]} {
      continue
    }
    set cell_area [get_property $lib_cell area]
    if {$cell_area > $area} {
      lappend found [list $name $cell_area]
    }
  }
  return [lmap entry [lsort -real -index 1 $found] {lindex $entry 0}]
}

# Drivers of nets whose far-end slew lies within slew_margin percent of the
# limit at the slow corner, on extracted wires, are sized up in place among
# the buffers of their Vt, or among the stronger cells of their function and
# Vt, the smallest that brings every load under the aim.
# The sized cells are legalized with all other cells locked, and their nets
# are routed again. A net with one load that no size brings under the aim
# gets a repeater instead.
proc slew_eco {slew_limit slew_margin rcx_rules min_layer max_layer time_limit} {
  set aim [expr {$slew_limit * (100.0 - $slew_margin) / 100.0}]
  extract_parasitics -ext_model_file $rcx_rules
  set spef $::results/tmp/slew_eco.spef
  file mkdir [file dirname $spef]
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
  set_max_transition $aim [current_design]
  tee -variable slew_report {report_check_types -max_slew -violators -scenes slow}
  set_max_transition $slew_limit [current_design]
  set pins {}
  foreach line [split $slew_report "\n"] {
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    if {![regexp {^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-[\d.]+) \(VIOLATED\)} $line -> pin limit slew slack]} {
      error "slew eco: unparsed line of the slew report: $line"
    }
    if {[lsearch -exact $pins $pin] < 0} {
      lappend pins $pin
    }
  }
  puts "slew eco: [llength $pins] pins over $aim ps"
  set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  set changed {}
  set left {}
  foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      lappend left $pin
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[lsearch -exact $changed [$::block findInst [get_name $cell]]] >= 0} {
      continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {^(BUFx\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
      set stronger {}
      foreach bigger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
        lappend stronger ${bigger}_ASAP7_75t_$vt
      }
    } elseif {[regexp {^(.+?)x(p?\d+(p\d+)?f?)_ASAP7_75t_(R|L|SL)$} $master -> family - - vt]} {
      set stronger [stronger_cells $family $vt $master]
    } else {
      lappend left $pin
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set done 0
    foreach bigger $stronger {
      replace_cell $cell $bigger
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      }
      if {$worst <= $aim} {
        set done 1
        break
      }
    }
    if {$done} {
      puts [format "slew eco: %s %s -> %s, %.1f ps at its loads" [get_name $cell] $master [get_property $cell ref_name] $worst]
      lappend changed [$::block findInst [get_name $cell]]
    } elseif {[llength $loads] == 1 && [string match BUFx* $master]} {
      replace_cell $cell $master
      set net_name [get_full_name $net]
      set repeater [insert_repeater $net_name [get_full_name [lindex $loads 0]] $master]
      puts "slew eco: [$repeater getName] ($master) halfway along $net_name"
      lappend changed $repeater
    } else {
      replace_cell $cell $master
      lappend left $pin
    }
  }
  if {[llength $left] > 0} {
    puts "slew eco: not sized: $left"
  }
  if {[llength $changed] == 0} {
    return 0
  }
  # Legalize the sized cells alone, then route their nets again
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer -droute_time_limit $time_limit -verbose 1
  return [llength $changed]
}

slew_eco $library_slew_limit $eco_slew_margin $rcx_rules $min_routing_layer $max_routing_layer $detailed_route_time_limit

# The database and DEF are written before any extraction, which would drop
# the router's patches.
write_stage top_eco
check_clock_sinks $clock_sink_max_distance

extract_parasitics -ext_model_file $rcx_rules
file mkdir $results/tmp
write_spef $results/tmp/top_eco.spef
foreach corner $corners {
  read_spef -corner $corner $results/tmp/top_eco.spef
}
write_report top_eco {
  {report_worst_slack -max}
  {report_worst_slack -min}
  {report_tns -max}
  {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  {report_checks -path_delay max -scenes slow -format end -group_path_count 20}
  {report_checks -path_delay min -scenes fast -format end -group_path_count 20}
}
