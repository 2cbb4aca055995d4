# Flat timing of the top with the four partitions' routed netlists, or of the partition alone

set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set signoff_out $::env(SIGNOFF_OUT)
set report_dir $::env(FLAT_REPORTS)
set checks [expr {[info exists ::env(FLAT_CHECKS)] ? $::env(FLAT_CHECKS) : "timing clock"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 595}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100}]
set_thread_count $::env(THREADS)

set partition_names {u_part0 u_part1 u_part2 u_part3}
set rows {}
set failed 0

proc require_file {path} {
  if {![file readable $path]} {
    error "missing input: $path"
  }
  return $path
}

proc add_row {check figure limit verdict} {
  lappend ::rows [list $check $figure $limit $verdict]
  if {$verdict ne "PASS" && $verdict ne "-"} {
    set ::failed 1
  }
}

proc print_table {} {
  set header [format "%-26s %-62s %-8s %s" check figure limit verdict]
  set lines [list $header [string repeat - [string length $header]]]
  foreach row $::rows {
    lappend lines [format "%-26s %-62s %-8s %s" {*}$row]
  }
  set out [open $::report_dir/table.txt w]
  foreach line $lines {
    puts $line
    puts $out $line
  }
  close $out
}

# Any error below, a missing or unreadable input among them, ends the run as a failure.
if {[catch {

file mkdir $report_dir
set path_report $report_dir/paths.rpt
file delete $path_report

# Libraries
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [dict get {slow SS fast FF} $corner]
foreach vt {R L SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set matches [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*.lib*]]
    if {[llength $matches] == 0} {
      error "missing input: $group library for ${vt}VT at $corner"
    }
    read_liberty [lindex $matches 0]
  }
}
read_liberty [require_file $platform/lib/NLDM/fakeram_256x128.lib]
if {$level eq "idg_top"} {
  read_liberty [require_file $platform/lib/NLDM/fakeram7_256x256.lib]
}

# Netlists
# The partition's routed netlist is the module definition of every copy, so
# the top links flat, down to the partitions' own cells.
set part_netlist [require_file $signoff_out/idg_part/layout/final.v]
set part_spef [require_file $signoff_out/idg_part/parasitics/$corner_tag.spef]
read_verilog $part_netlist
if {$level eq "idg_top"} {
  set top_netlist [require_file [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "$signoff_out/idg_top/layout/final.v"}]]
  set top_spef [require_file [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : "$signoff_out/idg_top/parasitics/$corner_tag.spef"}]]
  read_verilog $top_netlist
}
link_design $level

# Masters without a timing view
# Such an instance is linked as an empty box and drops out of timing without
# an error, so every master but the physical-only ones must have Liberty.
set masters {}
foreach cell [get_cells -hierarchical *] {
  dict set masters [get_property $cell ref_name] $cell
}
set unlinked {}
dict for {master cell} $masters {
  if {[get_property $cell is_hierarchical] || [string match {FILLER*} $master]
      || [string match {TAPCELL*} $master] || [string match {DECAP*} $master]} {
    continue
  }
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    lappend unlinked $master
  }
}
if {[llength $unlinked] > 0} {
  error "no timing view for [join $unlinked {, }]"
}
if {$level eq "idg_top"} {
  foreach partition $partition_names {
    if {[llength [get_cells -quiet $partition/*]] == 0} {
      error "$partition is not linked to the partition's netlist"
    }
  }
}

# Constraints
# With the tree marked as built, the port budgets count from the mean clock
# arrival, as at sign-off.
set ::clock_tree_built 1
read_sdc [require_file constraints/$level.$mode.sdc]
set_propagated_clock [all_clocks]
if {$level eq "idg_top"} {
  # The top's constraints give the partitions 10% for their typical-only
  # timing views, and the timer passes a derate on a hierarchical instance
  # down to every cell inside. Here those cells are timed from the kit's
  # corner Liberty, so they go back to 5%. An instance derate outranks a
  # library cell's, so the buffer macros get their 10% again by instance.
  set partition_cells [get_cells $partition_names]
  set_timing_derate -early 0.95 -cell_delay $partition_cells
  set_timing_derate -late 1.05 -cell_delay $partition_cells
  set buffer_macros [get_cells -filter "ref_name == fakeram_256x128" [lmap name $partition_names {string cat $name /*}]]
  set_timing_derate -early 0.90 -cell_delay $buffer_macros
  set_timing_derate -late 1.10 -cell_delay $buffer_macros
}

# Parasitics
if {$level eq "idg_top"} {
  read_spef $top_spef
  foreach partition $partition_names {
    read_spef -path $partition $part_spef
  }
} else {
  read_spef $part_spef
}

# Every driver with a load must be annotated. Drivers without loads (unused
# FAx1 carry outputs, an unread scan_mode) are left out by extraction.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    lappend unannotated $name
    continue
  }
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction == input"]
  if {[llength $loads] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] == 0} {
  add_row "parasitics" "every loaded net annotated" "" PASS
} else {
  add_row "parasitics" "[llength $unannotated] loaded nets unannotated" "none" FAIL
  puts "unannotated: [lrange $unannotated 0 9]"
}

# Slack and total negative slack
if {"timing" in $checks} {
  foreach {kind delay} {setup max hold min} {
    set worst [sta::worst_slack -$delay]
    set total [sta::total_negative_slack -$delay]
    add_row "$kind $mode $corner_tag" [format "WNS %+.1f ps, TNS %.1f ps" $worst $total] ">= 0" \
      [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    tee -file $path_report -append [list report_checks -path_delay $delay -format full_clock_expanded -digits 1]
  }

  # Worst paths inside the partitions and across their edges
  if {$level eq "idg_top"} {
    set groups {}
    foreach partition $partition_names {
      set cells [get_cells $partition/*]
      dict set groups "$partition inside" [list -from $cells -to $cells]
      dict set groups "$partition boundary" [list -through [get_pins $partition/*]]
    }
  } else {
    set groups [dict create \
      "registers" [list -from [all_registers] -to [all_registers]] \
      "from inputs" [list -from [all_inputs]] \
      "to outputs" [list -to [all_outputs]]]
  }
  dict for {name selection} $groups {
    foreach {kind delay} {setup max hold min} {
      set ends [find_timing_paths -path_delay $delay {*}$selection -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        add_row "$name $kind" "no timed path" "" FAIL
        continue
      }
      set worst [lindex $ends 0]
      set slack [get_property $worst slack]
      set endpoint [get_full_name [get_property $worst endpoint]]
      add_row "$name $kind" [format "%+.1f ps at %s" $slack $endpoint] ">= 0" \
        [expr {$slack >= 0 ? "PASS" : "FAIL"}]
      tee -file $path_report -append [list report_checks -path_delay $delay {*}$selection -digits 1]
    }
  }
}

# Clock insertion and skew
# Latency is the late arrival of the rising edge at each clock pin, from the
# clock port, with the constraints' derates. Skew is given over the
# registers and over every clock pin, the banks and transpose buffers
# included. The limits hold at SS; at FF the figures are given for the
# chip's clock budget, unjudged.
proc clock_verdict {pass} {
  if {$::corner ne "slow"} {
    return -
  }
  return [expr {$pass ? "PASS" : "FAIL"}]
}

if {"clock" in $checks} {
  set macro_cells {fakeram_256x128 fakeram7_256x256}
  set clocked {}
  foreach clock [lmap one [all_clocks] {get_name $one}] {
    set latencies {}
    set register_latencies {}
    set missing {}
    set first ""
    set last ""
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set clocked [get_full_name $pin] 1
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || abs($arrival) > 1e20} {
        lappend missing [get_full_name $pin]
        continue
      }
      lappend latencies $arrival
      if {[get_property [get_cells -of_objects $pin] ref_name] ni $macro_cells} {
        lappend register_latencies $arrival
      }
      if {$first eq "" || $arrival < [lindex $first 0]} {
        set first [list $arrival [get_full_name $pin]]
      }
      if {$last eq "" || $arrival > [lindex $last 0]} {
        set last [list $arrival [get_full_name $pin]]
      }
    }
    if {[llength $latencies] == 0} {
      add_row "$clock insertion" "no clock pin reached" "" FAIL
      continue
    }
    if {[llength $missing] > 0} {
      add_row "$clock pins without arrival" "[llength $missing], first [lindex $missing 0]" "none" FAIL
    }
    set maximum [tcl::mathfunc::max {*}$latencies]
    set minimum [tcl::mathfunc::min {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set skew [expr {[tcl::mathfunc::max {*}$register_latencies] - [tcl::mathfunc::min {*}$register_latencies]}]
    set figure [format "max %.1f, min %.1f, mean %.1f ps (%d pins)" $maximum $minimum $mean [llength $latencies]]
    # The clk_noc tree has no insertion limit of its own, only the skew limit.
    if {$clock eq "clk_core"} {
      add_row "$clock insertion" $figure "<= $insertion_limit" [clock_verdict [expr {$maximum <= $insertion_limit}]]
    } else {
      add_row "$clock insertion" $figure "" -
    }
    add_row "$clock skew" [format "%.1f ps over %d registers" $skew [llength $register_latencies]] "<= $skew_limit" \
      [clock_verdict [expr {$skew <= $skew_limit}]]
    add_row "$clock skew, every pin" [format "%.1f ps over %d pins" [expr {$maximum - $minimum}] [llength $latencies]] "<= $skew_limit" \
      [clock_verdict [expr {$maximum - $minimum <= $skew_limit}]]
    add_row "$clock earliest pin" [format "%.1f ps at %s" {*}$first] "" -
    add_row "$clock latest pin" [format "%.1f ps at %s" {*}$last] "" -
  }
  set unclocked [lsearch -all -inline -not -exact [lmap pin [all_registers -clock_pins] {
    expr {[dict exists $clocked [get_full_name $pin]] ? "" : [get_full_name $pin]}
  }] ""]
  if {[llength $unclocked] == 0} {
    add_row "unclocked register pins" "none" "" PASS
  } else {
    add_row "unclocked register pins" "[llength $unclocked], first [lindex $unclocked 0]" "none" FAIL
  }
}

} error]} {
  add_row "run" $error "" FAIL
}

print_table
if {$failed} {
  puts "flat timing $level $mode $corner: FAIL"
  exit 1
}
puts "flat timing $level $mode $corner: PASS"
exit 0
