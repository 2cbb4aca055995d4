# Top timing repair on the routed database, ahead of fill
set corners {slow fast}
set ::clock_tree_built 1
source flow/stages/top_load.tcl
source flow/stages/backend_report.tcl

# Margins
# Extracted wires leave little between this stage and sign-off, so the
# margins are smaller than at placement. The sign-off's extraction of run 011
# read setup 7.5 ps worse than this stage's own (-4.0 ps against +3.55 ps, from
# u_part2/upd_mask[0] into u_link2), so setup keeps 10 ps.
set eco_setup_margin 10
set eco_hold_margin 3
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

# Drivers of nets whose far-end slew lies within slew_margin percent of the
# limit at the slow corner, on extracted wires, are sized up in place among
# the buffers of their Vt, the smallest that brings every load under the aim.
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
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(R|L|SL)$} $master -> size vt]} {
      lappend left $pin
      continue
    }
    set loads [get_pins -of_objects $net -filter "direction==input"]
    set done 0
    foreach bigger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
      replace_cell $cell ${bigger}_ASAP7_75t_$vt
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
    } elseif {[llength $loads] == 1} {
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
