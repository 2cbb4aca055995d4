# Scan flop swap
source flow/stages/load.tcl

# Every plain flop becomes the mux-D scan flop of the same drive and Vt. The
# kit's scan flops have QN only, so the chains invert. Flops with an
# asynchronous clear have no scan twin and must be on the level's list of
# non-scan flops.
set twins {
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3
}

proc is_listed {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set db [ord::get_db]
set swapped 0
set non_scan {}
set unlisted {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  set name [$inst getName]
  if {![regexp {^(.*)_ASAP7_75t_(.*)$} [$master getName] -> base vt]} {
    error "unknown flop [$master getName] at $name"
  }
  if {[is_listed $name $scan_non_scan_cells]} {
    lappend non_scan $name
    continue
  }
  if {![dict exists $twins $base]} {
    lappend unlisted "$name ([$master getName])"
    continue
  }

  set twin_name [dict get $twins $base]_ASAP7_75t_$vt
  if {[is_listed $twin_name $dont_use]} {
    error "scan twin $twin_name of $name is not on the approved list"
  }
  set twin [$db findMaster $twin_name]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$scan_inst findITerm $pin] connect $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $non_scan] listed as non-scan"
foreach name $non_scan {
  puts "  non-scan: $name"
}
if {[llength $unlisted] > 0} {
  puts "flops with no scan twin that are not listed as non-scan:"
  foreach entry $unlisted {
    puts "  $entry"
  }
  error "[llength $unlisted] flops can be neither swapped nor left out"
}

write_stage 3_scan_swap
