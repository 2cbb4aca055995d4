# Synthesis of one level by gatesyn, driven by tools/synth.mk

set level $env(SYNTH_LEVEL)
set out $env(SYNTH_OUT)
set platform $env(FLOW_HOME)/platforms/asap7
set_thread_count $env(SYNTH_THREADS)

# Slow corner, every approved flavour; flops and clock gates come from LVT and RVT only
set libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        if {$vt eq "SLVT" && $group eq "SEQ"} continue
        lappend libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]] 0]
    }
}
foreach lib [concat $libs $env(SYNTH_MACRO_LIBS)] {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Approved list
set handle [open $env(SYNTH_DONT_USE)]
set dont_use [split [string trim [read $handle]] "\n"]
close $handle
set_dont_use -quiet $dont_use

# Sources
set rtl_options [list -top $level]
foreach box $env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$env(SYNTH_SOURCES)
set_reset_inputs $env(SYNTH_RESETS)

# Cell counts by module come from a second run that keeps the hierarchy
set by_module [expr {$env(SYNTH_MODE) eq "modules"}]
if {$by_module} {
    set_keep_hierarchy -all -across
}

# Registers
# Registers keep their names, polarity and count, so that the sign-off RTL check
# and the equivalence checker can pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# Layout estimate of the top
# The top's paths cross a die of 536 um and its spine routes near full, and
# built to the period at the default estimate they met at placement and lost
# 60 to 140 ps on the global route's wires. The top is built 6% faster than
# the period asks, and wire is priced, so that fewer and shorter wires cross
# the spine (run 031).
if {$level eq "idg_top"} {
    set_layout_estimate -figures {derate 0.06 wire_price 0.5}
}

# Instantiated clock gates stay, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
if {$by_module} {
    synthesize
    report_cell_usage > $out/synth_modules.txt
} else {
    synthesize -stages $out/stages

    report_results > $out/synth_results.txt
    report_cell_usage > $out/synth_cells.txt
    report_checks -path_count 20 > $out/synth_paths.txt
    report_estimate -path_count 4 > $out/synth_estimate.txt
    report_check_types > $out/synth_electrical.txt
    report_self_check > $out/synth_self_check.txt
    write_register_record $out/synth_registers.tsv
    write_netlist $out/synth.v
}
