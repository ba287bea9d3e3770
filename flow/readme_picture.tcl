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

# IMAGE SCALE
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
set image_width 1000
set resolution [expr {([lindex $area 2] - [lindex $area 0]) / $image_width}]

# MEMORY LABELS
# A label keeps its size in pixels, so its extent in microns follows from the resolution. The words are
# wrapped to the width of the memory, and a label with a word that is still too wide is put to the
# right of the memory instead.
set functions {
  u_phi_table.u_macro          "phi table"
  u_weight_table.u_macro       "weight table"
  u_gain_table.u_macro         "gain table"
  u_event_buffer_0.u_macro     "event buffer 0"
  u_event_buffer_1.u_macro     "event buffer 1"
  u_accum.u_bank_0.u_macro     "sum bank 0"
  u_accum.u_bank_1.u_macro     "sum bank 1"
  u_accum.u_bank_2.u_macro     "sum bank 2"
  u_accum.u_bank_3.u_macro     "sum bank 3"
  u_vertex_memory.u_macro      "vertex memory"
}
set size 9
set letter [expr {0.85 * $size * $resolution}]  ;# mean letter width of the GUI font
set pitch [expr {1.5 * $size * $resolution}]    ;# line pitch
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set label [$inst getName]
  if {[dict exists $functions $label]} {
    set label [dict get $functions $label]
  }
  set box [$inst getBBox]
  lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }] x0 y0 x1 y1
  set room [expr {$x1 - $x0 - 4 * $resolution}]
  set lines {}
  foreach word $label {
    if {[llength $lines] > 0 && [string length "[lindex $lines end] $word"] * $letter <= $room} {
      lset lines end "[lindex $lines end] $word"
    } else {
      lappend lines $word
    }
  }
  set widest [tcl::mathfunc::max {*}[lmap line $lines { string length $line }]]
  incr count
  if {$widest * $letter > $room} {
    add_label -position [list [expr {$x1 + $letter}] [expr {($y0 + $y1) / 2}]] -anchor "left center" \
      -color black -size $size $label
    continue
  }
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2 + ([llength $lines] - 1) * $pitch / 2}]
  foreach line $lines {
    add_label -position [list $x $y] -anchor center -color black -size $size $line
    set y [expr {$y - $pitch}]
  }
}
puts "Picture: $count memories labelled"

# KEEP-OUT LABEL
# The soft blockages are the hold buffer strips in front of the memory pins, so the one hard blockage
# is the keep-out.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  add_label -position [list $x $y] -anchor center -color white -size $size "keep-out"
}

# IMAGE WITHOUT WIRES
# Only the nets and the routing shapes are hidden. The layers stay on, because the memories, the cells
# and the routing blockages of the keep-out are drawn in the colours of their layers.
set shown {Layers/* Instances/* Blockages/* Misc/Labels}
set hidden {Nets/* "Shape Types/Routing/*" "Shape Types/Special Routing/*" Misc/Instances/Names}
save_image -area $area -width $image_width {*}[concat {*}[lmap control $shown { list -display_option [list $control true] }]] \
  {*}[concat {*}[lmap control $hidden { list -display_option [list $control false] }]] $::env(LAYOUT_IMAGE)
