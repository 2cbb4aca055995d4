# Stage reports of the back end

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($::dbu) / $::dbu}]
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

proc report_backend {name} {
  set commands {
    report_design_area
    {report_worst_slack -max}
    {report_worst_slack -min}
    {report_tns -max}
    {report_tns -min}
  }
  foreach corner $::corners {
    lappend commands "report_clock_latency -scenes $corner"
    lappend commands "report_clock_skew -setup -scenes $corner"
    lappend commands "report_clock_skew -hold -scenes $corner"
    lappend commands "report_checks -path_delay max -scenes $corner -format end -group_path_count 5"
    lappend commands "report_checks -path_delay min -scenes $corner -format end -group_path_count 5"
  }
  lappend commands \
    {report_check_types -max_slew -max_capacitance -max_fanout -violators} \
    {report_checks -path_delay max -from rst_core_n -scenes slow -fields {fanout slew} -digits 1} \
    {report_checks -path_delay max -from scan_en -scenes slow -format end -group_path_count 3}
  write_report $name $commands

  # Cells
  set cells 0
  set slvt 0
  set area 0.0
  set physical 0
  set hold_cells 0
  set hold_area 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_physical $inst]} {
      incr physical
      continue
    }
    incr cells
    set area [expr {$area + [cell_area $inst]}]
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + [cell_area $inst]}]
    }
  }
  set summary [list \
    [format "cells %d (taps, fill and decap %d), cell area %.1f um2" $cells $physical $area] \
    [format "slvt %d of %d cells, %.1f%%; %.1f%% of all instances" $slvt $cells \
      [expr {100.0 * $slvt / $cells}] [expr {100.0 * $slvt / ($cells + $physical)}]]]
  lappend summary [format "hold buffers %d, %.1f um2, %.1f%% of cell area" \
    $hold_cells $hold_area [expr {100.0 * $hold_area / $area}]]

  # Scan enable tree
  # Every scan enable pin must sit behind a buffer, and the port must drive
  # no more than the stitch stage's fanout.
  set port_net [[$::block findBTerm scan_en] getNet]
  set direct 0
  set port_loads 0
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr port_loads
      if {[[$iterm getMTerm] getName] eq "SE"} {
        incr direct
      }
    }
  }
  lappend summary "scan_en port drives $port_loads pins, $direct of them scan enables"

  set report [open $::results/reports/$name.rpt a]
  foreach line $summary {
    puts $line
    puts $report $line
  }
  close $report
  if {$port_loads > $::scan_enable_fanout} {
    error "scan_en has no buffer tree: the port drives $port_loads pins, over $::scan_enable_fanout"
  }
}
