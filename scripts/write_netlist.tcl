set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram_32x46} {
  read_lef $platform/$memory.lef
}
read_def $::env(CHECK_DEF)
write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} $::env(CHECK_NETLIST)
