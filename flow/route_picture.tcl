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

# MARKERS
# The boxes of a report in the router's marker format (congestion or DRC) are drawn over the layout,
# each as a cross of two rulers, since markers are drawn only in the interactive viewer.
if {[info exists ::env(LAYOUT_MARKERS)]} {
  set report [open $::env(LAYOUT_MARKERS)]
  set count 0
  set reach 1.5
  while {[gets $report line] >= 0} {
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} continue
    gui::add_ruler [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}] "" "" 0
    gui::add_ruler [expr {$x0 - $reach}] [expr {$y1 + $reach}] [expr {$x1 + $reach}] [expr {$y0 - $reach}] "" "" 0
    incr count
  }
  close $report
  puts "Picture: $count markers from $::env(LAYOUT_MARKERS)"
}

# IMAGE WITHOUT THE SUPPLY NETS
# The M8 and M9 straps would hide the signal wires. The area is the die, since the bounds of a routed
# design give the viewer no size to draw.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set resolution 0.15
if {[info exists ::env(LAYOUT_RESOLUTION)]} {
  set resolution $::env(LAYOUT_RESOLUTION)
}
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  -display_option {Layers/V8 false} $::env(LAYOUT_IMAGE)
