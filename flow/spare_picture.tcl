# The picture of a layout with spare cells highlighted (LAYOUT_MARKED, a cell name a line) and, for an
# ECO, its nets (LAYOUT_NETS), of the die or, with LAYOUT_CLOSE_UP set, of the marked cells alone. The
# highlights are set just before the image is saved.
set marked {}
foreach line [split [string trim [read [open $::env(LAYOUT_MARKED)]]] \n] {
  lappend marked [lindex $line 0]
}
set nets {}
if {[info exists ::env(LAYOUT_NETS)] && $::env(LAYOUT_NETS) ne ""} {
  foreach line [split [string trim [read [open $::env(LAYOUT_NETS)]]] \n] {
    lappend nets [lindex $line 0]
  }
}

rename save_image save_release_image
proc save_image {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insts {}
  foreach name $::marked {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "Picture: no cell $name"
    }
    lappend insts $inst
    gui::highlight_inst $name 0
  }
  foreach name $::nets {
    if {[$block findNet $name] eq "NULL"} {
      error "Picture: no net $name"
    }
    gui::highlight_net $name 1
  }

  # Each group is labelled once, at its first cell.
  set labelled {}
  foreach inst $insts {
    if {![regexp {^(spare_g\d+)_} [$inst getName] -> group] || $group in $labelled} continue
    lappend labelled $group
    set box [$inst getBBox]
    add_label -position [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 0.6}]] \
      -anchor "bottom left" -color red -size 7 [string range $group 6 end]
  }
  puts "Picture: [llength $insts] cells in [llength $labelled] groups and [llength $::nets] nets highlighted"

  if {[info exists ::env(LAYOUT_CLOSE_UP)] && $::env(LAYOUT_CLOSE_UP)} {
    set margin [expr {6 * $dbu}]
    set area [list \
      [expr {([tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] xMin}]] - $margin) / double($dbu)}] \
      [expr {max(0, [tcl::mathfunc::min {*}[lmap inst $insts {[$inst getBBox] yMin}]] - $margin) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] xMax}]] + $margin) / double($dbu)}] \
      [expr {([tcl::mathfunc::max {*}[lmap inst $insts {[$inst getBBox] yMax}]] + $margin) / double($dbu)}]]
    set index [lsearch -exact $args -area]
    set args [lreplace $args [expr {$index + 1}] [expr {$index + 1}] $area]
  }
  save_release_image {*}$args
}

source [file join [file dirname [info script]] readme_picture.tcl]
