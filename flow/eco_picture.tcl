# The picture of release 1.1, with the cells of the ECO highlighted and its two groups labelled. The
# highlight is set just before the image is saved.
set marked {}
foreach line [split [string trim [read [open $::env(LAYOUT_MARKED)]]] \n] {
  lappend marked [lindex $line 0]
}

rename save_image save_release_image
proc save_image {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach unit {u_regs u_solver} {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach name $::marked {
      # A bus-like name is escaped in the database read from the DEF.
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        set name [string map {[ \\[ ] \\]} $name]
        set inst [$block findInst $name]
      }
      if {$inst eq "NULL"} {
        error "Picture: no cell $name"
      }
      gui::highlight_inst $name 0
      if {[string match $unit.* $name]} {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      add_label -position [list [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu) + 6}]] \
        -anchor center -color red -size 9 "ECO $unit"
    }
  }
  puts "Picture: [llength $::marked] ECO cells highlighted"
  save_release_image {*}$args
}

source [file join [file dirname [info script]] readme_picture.tcl]
