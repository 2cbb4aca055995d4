# Libraries, design and constraints for the stages behind placement, with
# one or more corners loaded

set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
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
# The buffer macros have a typical view only, and it stands at every corner.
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
  foreach lib $macro_libs {
    read_liberty -corner $corner [require_file $lib]
  }
}

# Design
read_db [require_file $::env(STAGE_IN)]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_min_routing_layer-$max_routing_layer

# Constraints
# The stages set clock_tree_built and sdc_no_drivers ahead of this file as
# they need them. With scan_free set, scan_en and scan_mode are left open,
# so that the chain links are timed too.
set sdc_file [require_file $::env(SDC)]
proc read_constraints {scan_free} {
  set ::flow_scan_free $scan_free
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

# Reports of a stage, one file, each command's output after it
proc write_report {name commands} {
  file mkdir $::results/reports
  set report $::results/reports/$name.rpt
  file delete $report
  foreach command $commands {
    tee -file $report -append $command
  }
}
