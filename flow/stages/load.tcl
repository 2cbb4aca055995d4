# Libraries, design and constraints shared by every stage

set level $::env(LEVEL)
set results $::env(RESULTS)
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
source flow/$level/settings.tcl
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

# Timing views, one corner a session
set corner_tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]] 0]
  }
}
foreach lib $macro_libs {
  read_liberty [require_file $lib]
}

# Design
if {$::env(STAGE_IN) eq ""} {
  read_verilog [require_file $::env(NETLIST)]
  link_design $design
} else {
  read_db [require_file $::env(STAGE_IN)]
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
}

# Constraints
# Placement times the functional mode alone, with scan_en and scan_mode held
# low by the constraints' own case analysis. The steps after the clock tree
# set flow_scan_free to leave scan_en open for hold repair on the shift paths.
set sdc_file [require_file $::env(SDC)]
if {[info exists sdc_without_drivers]} {
  set source_file [open $sdc_file]
  set sdc_text [read $source_file]
  close $source_file
  file mkdir $results/tmp
  set sdc_file $results/tmp/[file rootname [file tail $sdc_file]].no_drivers.sdc
  set copy [open $sdc_file w]
  foreach line [split $sdc_text "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $copy $line
    }
  }
  close $copy
}
read_sdc $sdc_file
source $platform/setRC.tcl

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
