# Libraries, design and constraints for the top's stages behind placement,
# with one or more corners loaded

set level idg_top
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
# The placement settings name one corner's macro views. The back end
# replaces them with the partition's hand-off views, one set a corner.
set corner [lindex $corners 0]
source flow/$level/settings.tcl
source flow/$level/backend.tcl
set_thread_count $::env(THREADS)

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

# Physical views
read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [require_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $macro_lefs {
  read_lef [require_file $lef]
}

# Timing views, a corner each
define_corners {*}$corners
foreach corner $corners {
  set corner_tag [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {R L SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]]
      if {[llength $matches] == 0} {
        error "no $group library for ${vt}VT at $corner"
      }
      read_liberty -corner $corner [lindex $matches 0]
    }
  }
  foreach lib [dict get $macro_corner_libs $corner] {
    read_liberty -corner $corner [require_file $lib]
  }
}

# Design
read_db [require_file $::env(STAGE_IN)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Constraints
# With scan_free set, scan_en and scan_mode are left open, so that the chain
# links get hold repair.
#
# read_sdc adds to what an earlier read left. The case values on scan_en and
# scan_mode and the functional mode's false paths on the scan ports differ
# between the modes, so they are taken back before each read. Without that,
# from run 011 on the shift repair and the scan-free hold repair never timed
# scan_in and scan_out (the sign-off of run 011 found 30 shift hold misses
# from scan_in, -70.2 ps at SS).
set sdc_file [require_file $::env(SDC)]
proc read_constraints {scan_free} {
  set ::flow_scan_free $scan_free
  unset_case_analysis [get_ports {scan_en scan_mode}]
  unset_path_exceptions -from [get_ports {scan_in[*]}]
  unset_path_exceptions -to [get_ports {scan_out[*]}]
  read_sdc $::sdc_file
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
if {![info exists ::flow_scan_free]} {
  set ::flow_scan_free 0
}
read_constraints $::flow_scan_free
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set rcx_rules [require_file $platform/rcx_patterns.rules]

# Approved cell list
set dont_use {}
set list_file [open [require_file $::env(DONT_USE)]]
foreach line [split [read $list_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend dont_use $line
  }
}
close $list_file
set dont_use_cells {}
foreach name $dont_use {
  lappend dont_use_cells {*}[get_lib_cells -quiet $name]
}
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc write_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

proc write_report {name commands} {
  file mkdir $::results/reports
  set report $::results/reports/$name.rpt
  file delete $report
  foreach command $commands {
    tee -file $report -append $command
  }
}

# Clock sinks in place
# Registers and clock buffers that stay where the tree put them. The repair
# on global routes inserts some 40,000 buffers before its setup repair takes
# most of them out again, and in run 012 its legalization pushed seven link
# registers from the crowded rows under the partitions up the channels into
# the north strip, 130 um from their leaf buffers. Their clock pins then
# broke the sign-off's clock slew limit.
proc clock_tree_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set keep [$master isSequential]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set keep 1
      }
    }
    if {$keep} {
      lappend cells $inst
    }
  }
  return $cells
}

proc set_cells_status {cells status} {
  foreach inst $cells {
    $inst setPlacementStatus $status
  }
}

# No register may stand further than this from the buffer that drives its
# clock pin: after the tree the farthest stood at 44.7 um (run 012), and the
# registers that broke the clock slew limit at 132 to 146 um.
proc check_clock_sinks {max_distance} {
  set worst 0.0
  set worst_name ""
  set far 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isOutputSignal] || ![$master isSequential] || [$master isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($::dbu)}]
      if {$distance > $max_distance} {
        incr far
      }
      if {$distance > $worst} {
        set worst $distance
        set worst_name [$inst getName]
      }
    }
  }
  puts [format "clock sinks: farthest register %.1f um from its clock driver (%s)" $worst $worst_name]
  if {$far > 0} {
    error "clock sinks: $far registers stand over $max_distance um from their clock driver"
  }
}
