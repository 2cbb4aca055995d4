# One level's hand-off views, one mode and corner, read into a fresh timer session
# LOAD_LEVEL=idg_top LOAD_MODE=func LOAD_CORNER=slow LOAD_FOLDER=build/handoff/idg_top
# LOAD_PART_FOLDER=build/handoff/idg_part sta -no_splash -exit scripts/handoff_load.tcl

set level $::env(LOAD_LEVEL)
set mode $::env(LOAD_MODE)
set corner $::env(LOAD_CORNER)
set folder $::env(LOAD_FOLDER)

proc require_file {path} {
  if {![file readable $path]} {
    error "missing file: $path"
  }
  return $path
}

# Kit views
# The driver names the standard-cell and SRAM Liberty files, the only files
# read from outside the hand-off folders.
foreach lib $::env(LOAD_KIT_LIBS) {
  read_liberty [require_file $lib]
}

# Partition views for the top
if {$level eq "idg_top"} {
  read_liberty [require_file $::env(LOAD_PART_FOLDER)/idg_part_$corner.lib]
}

# Routed level
read_verilog [require_file $folder/$level.v]
link_design $level
read_spef [require_file $folder/${level}_$corner.spef]
read_sdc [require_file $folder/$level.$mode.sdc]

# Parasitics
# A driver that the SPEF leaves out passes only where its net has no load.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts -nonewline $annotation
set loaded {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    error "unannotated driver $name not found"
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net eq "" || $net eq "NULL"} {
    continue
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads] > 0} {
    lappend loaded $name
  }
}
puts "unannotated drivers with a load: [llength $loaded] [lrange $loaded 0 9]"

# Slack
if {$corner eq "fast"} {
  set side min
} else {
  set side max
}
report_worst_slack -$side -digits 2
report_tns -$side -digits 2
report_checks -path_delay $side -format end -group_path_count 5 -digits 2

# Endpoints left untimed
# One whose register sees no rising clock edge is a fault of the constraints,
# such as a clock gate that the timer passes no rising edge through. Others,
# such as scan inputs fed from ports in the functional mode, are counted.
proc find_object {kind name} {
  set found [get_$kind -quiet $name]
  if {$found eq ""} {
    set found [get_$kind -quiet [string map {[ \\[ ] \\]} $name]]
  }
  return $found
}
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
set untimed 0
set no_edge {}
foreach line [split $unconstrained "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  incr untimed
  set pin [find_object pins $name]
  if {$pin eq ""} {
    if {[find_object ports $name] eq ""} {
      error "unconstrained endpoint $name not found"
    }
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach clock_name {CLK clk} {
    set clock_pin [find_object pins $cell/$clock_name]
    if {$clock_pin ne "" && [get_property $clock_pin arrival_max_rise] eq "-INF"} {
      lappend no_edge $name
    }
  }
}
puts "unconstrained endpoints: $untimed"
puts "unconstrained endpoints without a rising clock edge: [llength $no_edge] [lrange $no_edge 0 9]"

# The level's own timing view at this corner
read_liberty [require_file $folder/${level}_$corner.lib]

puts "handoff load: $level $mode $corner done"
