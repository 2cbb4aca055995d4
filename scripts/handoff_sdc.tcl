# Stand-alone SDC of one level and mode, written from the routed netlist
# HANDOFF_LEVEL=idg_part HANDOFF_MODE=func HANDOFF_FOLDER=build/handoff/idg_part openroad -exit -no_splash scripts/handoff_sdc.tcl

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set folder $::env(HANDOFF_FOLDER)
set platform $::env(FLOW_HOME)/platforms/asap7
set corners {slow typical fast}

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

# Macro views
# The top reads the partition's views from the partition's own hand-off folder.
if {$level eq "idg_part"} {
  set macro_lefs [list $platform/lef/fakeram_256x128.lef]
  set macro_libs {}
  foreach corner $corners {
    dict set macro_libs $corner [list $platform/lib/NLDM/fakeram_256x128.lib]
  }
} else {
  set part_folder $::env(HANDOFF_PART_FOLDER)
  set macro_lefs [list $platform/lef/fakeram7_256x256.lef $part_folder/idg_part.lef]
  set macro_libs {}
  foreach corner $corners {
    dict set macro_libs $corner [list $platform/lib/NLDM/fakeram7_256x256.lib $part_folder/idg_part_$corner.lib]
  }
}

# Physical views
# The LEF is read so that the sign-off helper knows the macros and leaves
# their clock pins out of the mean arrival, as it does in the layout.
read_lef [require_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [require_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach lef $macro_lefs {
  read_lef [require_file $lef]
}

# Timing views, every corner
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
  foreach lib [dict get $macro_libs $corner] {
    read_liberty -corner $corner [require_file $lib]
  }
}

# Routed design
read_verilog [require_file $folder/$level.v]
link_design $level
foreach corner $corners {
  read_spef -corner $corner [require_file $folder/${level}_$corner.spef]
}

# Constraints
# With the tree built, the helper measures the mean clock arrival over all
# three corners and names the register clock pin nearest it. write_sdc then
# keeps the budgets as numbers against that pin.
set ::clock_tree_built 1
read_sdc [require_file constraints/$level.$mode.sdc]
set_propagated_clock [all_clocks]

set sdc_file $folder/$level.$mode.sdc
set raw_file $folder/$level.$mode.sdc.raw
write_sdc -no_timestamp -digits 3 $raw_file

# Stand-alone check
# The written file must not read another file or name a path, so that the
# hand-off folder carries all that the mode needs.
set input [open $raw_file]
set lines [split [read $input] "\n"]
close $input
set refused {}
set number 0
foreach line $lines {
  incr number
  set text [string trim $line]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  if {[regexp {^(source|open|exec|load|cd|glob|include|read_\w+)\M} $text] ||
      [regexp {(^|[\s\{\"])(/|~|\.\./)} $text]} {
    lappend refused "$number: $text"
  }
}
if {[llength $refused] > 0} {
  file delete $raw_file
  error "$level $mode SDC is not stand-alone:\n[join [lrange $refused 0 9] \n]"
}

# Repeats
# Each corner loads its own copy of a macro's library, so a derate on the
# macro's cell comes out once a corner.
set kept {}
set seen {}
foreach line $lines {
  if {[string match "set_timing_derate *" $line]} {
    if {[dict exists $seen $line]} {
      continue
    }
    dict set seen $line 1
  }
  lappend kept $line
}

# Clock gates in the scan shift mode
# The mode holds every clock gate's test pin at 1, where the gate passes the
# clock unchanged, and the open timer (OpenSTA) then passes no rising edge
# through the gate: every register behind one went untimed, 8,656 endpoints
# of the partition and 21,535 of the top on run 026's views. The test pins
# are held at 0 instead, which lets the clock through on the same arcs and
# adds the gates' enable checks, a pessimism that this mode does not need.
# The timer warns that the value differs from the one propagated to the pin.
proc sdc_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
if {$mode eq "shift"} {
  set test_pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[string match "ICG*" [get_property $cell ref_name]]} {
      lappend test_pins [sdc_name [get_full_name $cell]/SE]
    }
  }
  if {[llength $test_pins] == 0} {
    error "$level shift: no clock gate found"
  }
  lappend kept "# Clock gates' test pins at 0, so that the open timer passes their rising edges"
  foreach pin [lsort $test_pins] {
    lappend kept "set_case_analysis 0 \[get_pins {$pin}\]"
  }
}

set mode_name [dict get {func functional shift "scan shift"} $mode]
file delete $sdc_file
set output [open $sdc_file w]
puts $output "# $level, $mode_name mode, as timed on the routed netlist"
puts $output "# Written by scripts/handoff_sdc.tcl from constraints/$level.$mode.sdc. The port"
puts $output "# budgets count from the clock arrival at the named register clock pin."
puts $output [join $kept "\n"]
close $output
file delete $raw_file
puts "$level $mode: [llength $kept] lines written to $sdc_file"
