# Verilog netlist of a placed partition's DEF, for the equivalence job
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(EQ_DEF)
write_verilog $::env(EQ_NETLIST)
