# EAST-WEST DEMAND PAST THE EVENT BUFFERS
# Reads a placed DEF and counts the signal nets that have a pin west of the event buffer pair and a pin
# east of it, so that each needs at least one east-west track past the pair: through the strips of rows
# north and south of the buffers on M2 and M4, or over them on M6. Each net is put in one class, by the
# first rule that fits: a pin on event buffer 1 (write data from the west; its pins face east), a pin on
# event buffer 0 (read data to the east; its pins face west), then by the units of its pins west and east.
# It then gives the tracks of each strip on M2 and M4, and what the 25% reserve of the global router leaves.
# Usage: CHECK_DEF=placed.def openroad -exit -no_splash scripts/east_west_demand.tcl
set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram_32x46} {
  read_lef $platform/$memory.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

set buffers {u_event_buffer_0.u_macro u_event_buffer_1.u_macro}
foreach name $buffers {
  if {[set inst [$block findInst $name]] eq "NULL"} {
    puts "east_west_demand: FAIL, $name is not in $::env(CHECK_DEF)"
    exit 1
  }
  lappend boxes [$inst getBBox]
}
set west [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
set east [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
set south [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
set north [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]

# The unit of an instance: the first level of its name, with every lane and refit lane counted together
proc unit {name} {
  set first [lindex [split $name .] 0]
  if {$first eq $name} { return top }
  regsub {\\?\[\d+\\?\]$} $first {} first
  return $first
}

set classes [dict create]
set total 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL"} continue
  set points {}
  set buffer_pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [unit [$inst getName]]]
      if {[$inst getName] in $buffers} {
        lappend buffer_pins [$inst getName]
      }
    } else {
      set box [$inst getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [unit [$inst getName]]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] port]
  }
  set xs [lmap point $points { lindex $point 0 }]
  if {![llength $xs] || [tcl::mathfunc::min {*}$xs] >= $west || [tcl::mathfunc::max {*}$xs] <= $east} continue
  incr total
  if {"u_event_buffer_1.u_macro" in $buffer_pins} {
    set class "event buffer 1, pins east"
  } elseif {"u_event_buffer_0.u_macro" in $buffer_pins} {
    set class "event buffer 0, pins west"
  } else {
    set west_units [lsort -unique [lmap point $points { expr {[lindex $point 0] < $west ? [lindex $point 1] : [continue]} }]]
    set east_units [lsort -unique [lmap point $points { expr {[lindex $point 0] > $east ? [lindex $point 1] : [continue]} }]]
    set class "[join $west_units {, }] to [join $east_units {, }]"
  }
  dict incr classes $class
}

# DEMAND BY THE PLAN'S REGIONS
# The same count from the netlist alone, with each unit on the side of the pair that the floorplan gives
# it: input, lanes, solver and the west tables in the west, refit lanes, output, gain table and vertex
# memory in the east, event buffer 0's pins on the west side and event buffer 1's on the east side. The
# top level, the register bank, the accumulator and the AXI interface can stand on either side, so a
# net is counted only between a unit of each side.
set west_side {u_input lane u_solver u_phi_table u_weight_table u_event_buffer_0}
set east_side {refit u_output u_gain_table u_vertex_memory u_event_buffer_1}
set plan [dict create]
set plan_total 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set units [lsort -unique [lmap iterm [$net getITerms] { unit [[$iterm getInst] getName] }]]
  set west_units [lmap u $units { expr {$u in $west_side ? $u : [continue]} }]
  set east_units [lmap u $units { expr {$u in $east_side ? $u : [continue]} }]
  if {![llength $west_units] || ![llength $east_units]} continue
  incr plan_total
  dict incr plan "[join $west_units {, }] and [join $east_units {, }]"
}

# A floorplan has no placed cells, so only the count by the plan's regions stands for it.
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { incr placed }
}
set cells [llength [$block getInsts]]
puts [format "Event buffers: %.2f to %.2f um east-west, %.2f to %.2f um north-south" [um $west] [um $east] [um $south] [um $north]]
if {$placed > $cells / 2} {
  puts "Nets with pins on both sides of the pair in this placement, by class:"
  foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $classes] {
    puts [format "  %5d  %s" $count $class]
  }
  puts [format "  %5d  in all" $total]
} else {
  puts "The layout has $placed placed cells of $cells, so there is no count by placement."
  set total ""
}

puts "Nets between a unit of each side by the plan's regions:"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $plan] {
  puts [format "  %5d  %s" $count $class]
}
puts [format "  %5d  in all" $plan_total]

# TRACK SUPPLY
# Rows between the core's edge and the buffers' south and north edges, on the horizontal layers M2 and M4
set core [$block getCoreArea]
set strips [list south [expr {$south - [$core yMin]}] north [expr {[$core yMax] - $north}]]
puts "Strips beside the pair, horizontal tracks on M2 and M4, and 75% of them:"
set supply 0
foreach {side height} $strips {
  set tracks 0
  set line [format "  %-5s %6.2f um:" $side [um $height]]
  foreach layer {M2 M4} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set ys [$grid getGridY]
    set pitch [expr {[lindex $ys 1] - [lindex $ys 0]}]
    set count [expr {$height / $pitch}]
    incr tracks $count
    append line [format "  %s %d (pitch %.3f um)" $layer $count [um $pitch]]
  }
  set usable [expr {int(0.75 * $tracks)}]
  incr supply $usable
  puts "$line, after the reserve $usable"
}
puts [format "By the plan's regions: %d nets against %d tracks after the reserve (%.0f%%)" $plan_total $supply \
  [expr {100.0 * $plan_total / $supply}]]
if {$total ne ""} {
  puts [format "By this placement: %d nets against %d tracks after the reserve (%.0f%%)" $total $supply \
    [expr {100.0 * $total / $supply}]]
}
