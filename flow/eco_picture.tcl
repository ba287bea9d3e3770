# The picture of release 1.1, with the cells of the ECO highlighted and its two groups labelled, of the
# die or, with LAYOUT_CLOSE_UP set, of the ECO's cells alone. The highlight is set just before the image
# is saved.
set marked {}
foreach line [split [string trim [read [open $::env(LAYOUT_MARKED)]]] \n] {
  lappend marked [lindex $line 0]
}

# A bus-like name is escaped in the database read from the DEF.
proc marked_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "Picture: no cell $name"
  }
  return $inst
}

rename save_image save_release_image
proc save_image {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set insts [lmap name $::marked {marked_inst $block $name}]
  foreach inst $insts {
    gui::highlight_inst [$inst getName] 0
  }
  foreach unit {u_regs u_solver} {
    set group [lmap inst $insts {expr {[string match $unit.* [$inst getName]] ? $inst : [continue]}}]
    if {[llength $group] == 0} continue
    set x [expr {[tcl::mathfunc::min {*}[lmap inst $group {[$inst getBBox] xMin}]] / double($dbu)}]
    set y [expr {[tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] yMax}]] / double($dbu) + 1}]
    add_label -position [list $x $y] -anchor "bottom left" -color red -size 9 "ECO $unit"
  }
  puts "Picture: [llength $insts] ECO cells highlighted"

  if {[info exists ::env(LAYOUT_CLOSE_UP)] && $::env(LAYOUT_CLOSE_UP)} {
    set margin [expr {8 * $dbu}]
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
