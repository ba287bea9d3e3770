# VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram_32x46} {
  read_lef $platform/$memory.lef
}
read_def $::env(LAYOUT_DEF)

# IMAGE WITHOUT THE GRID
set hidden {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
save_image -width 1600 {*}[concat {*}[lmap layer $hidden { list -display_option [list Layers/$layer false] }]] \
  $::env(LAYOUT_IMAGE)
