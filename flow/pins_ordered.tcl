# PINS IN THE ORDER OF THE FROZEN LAYOUT
# A layout in an outline of its own that takes the place of another in the chip's floorplan keeps each
# signal pin on its edge, on its layer, with its shape and in its place in the order along that edge, as
# the given DEF has them, so that the chip's wires keep their topology. Along each edge the positions
# scale with the edge's length, are snapped to the layer's tracks and pushed apart to at least two
# tracks, and a group that would leave its window is moved back into it:
# - west (track input): between the west tables, 2 um clear of each, as the pin plan of release 1.1 has it;
# - east (result output): from the south corner to 2 um below the keep-out;
# - south (clocks, resets, AXI4-Lite, scan): the whole edge.
# The supply pins come from the grid.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [$die xMax]
set die_y1 [$die yMax]

# FROZEN PINS
set def_file [open $::env(FROZEN_PINS_DEF)]
set in_pins 0
set pins {}
set pin ""
set old_x1 ""
while {[gets $def_file line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> old_x1 old_y1]} {
    continue
  } elseif {[regexp {^PINS \d+ ;} $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
    set pin [expr {[string match "*+ SPECIAL*" $rest] ? "" : $name}]
  } elseif {$in_pins && $pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    if {$x0 != -$x1 || $y0 != -$y1} {
      error "Pins: $pin in $::env(FROZEN_PINS_DEF) has a shape off its origin"
    }
    set shape [list $x1 $y1]
  } elseif {$in_pins && $pin ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
    lappend pins [list $pin $layer $x $y $shape]
    set pin ""
  }
}
close $def_file
if {$old_x1 eq ""} {
  error "Pins: $::env(FROZEN_PINS_DEF) has no DIEAREA from the origin"
}

set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] { get_name $port }] {^(VDD|VSS)$}]]
if {[llength $pins] != $signal_ports} {
  error "Pins: $::env(FROZEN_PINS_DEF) places [llength $pins] signal pins, the design has $signal_ports"
}

# EDGES
# An edge's pins, as {along name layer across half_width half_height}, sorted along the edge
set edges [dict create west {} east {} south {} north {}]
foreach entry $pins {
  lassign $entry name layer x y shape
  lassign $shape half_x half_y
  if {$x - $half_x <= 0} {
    dict lappend edges west [list $y $name $layer $x $half_x $half_y]
  } elseif {$x + $half_x >= $old_x1} {
    dict lappend edges east [list $y $name $layer [expr {$old_x1 - $x}] $half_x $half_y]
  } elseif {$y - $half_y <= 0} {
    dict lappend edges south [list $x $name $layer $y $half_x $half_y]
  } elseif {$y + $half_y >= $old_y1} {
    dict lappend edges north [list $x $name $layer [expr {$old_y1 - $y}] $half_x $half_y]
  } else {
    error "Pins: $name in $::env(FROZEN_PINS_DEF) is on no edge"
  }
}
if {[llength [dict get $edges north]]} {
  error "Pins: the frozen layout has pins on the north edge, which this plan has no window for"
}

proc macro_edge {name side} {
  [[[ord::get_db_block] findInst $name] getBBox] $side
}
set windows [dict create \
  west [list [expr {[macro_edge u_weight_table.u_macro yMax] + 2 * $dbu}] [expr {[macro_edge u_phi_table.u_macro yMin] - 2 * $dbu}]] \
  east [list 0 [expr {$die_y1 - 22 * $dbu}]] \
  south [list 0 $die_x1]]
set scales [dict create west [expr {double($die_y1) / $old_y1}] east [expr {double($die_y1) / $old_y1}] \
  south [expr {double($die_x1) / $old_x1}]]

# Tracks of a layer across the edge's direction: y for the east and west edges, x for the south edge
proc tracks {layer edge} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$edge eq "south"} {
    set values [$grid getGridX]
  } else {
    set values [$grid getGridY]
  }
  list [lindex $values 0] [expr {[lindex $values 1] - [lindex $values 0]}]
}

set placed 0
dict for {edge entries} $edges {
  if {![llength $entries]} continue
  set entries [lsort -integer -index 0 $entries]
  set layers [lsort -unique [lmap entry $entries { lindex $entry 2 }]]
  if {[llength $layers] != 1} {
    error "Pins: the $edge edge has pins on [join $layers {, }]; the order is kept on one layer only"
  }
  lassign [tracks [lindex $layers 0] $edge] origin pitch
  lassign [dict get $windows $edge] low high
  set scale [dict get $scales $edge]

  # Scaled, on track, at least two tracks apart, in order
  set positions {}
  set previous ""
  foreach entry $entries {
    set wanted [expr {round([lindex $entry 0] * $scale)}]
    set track [expr {$origin + int(ceil(double($wanted - $origin) / $pitch)) * $pitch}]
    if {$previous ne "" && $track < $previous + 2 * $pitch} {
      set track [expr {$previous + 2 * $pitch}]
    }
    lappend positions $track
    set previous $track
  }

  # Into the window: the whole group moves by whole tracks, and its spacing stays
  set half [lindex [lindex $entries end] [expr {$edge eq "south" ? 4 : 5}]]
  set shift 0
  if {[lindex $positions end] + $half > $high} {
    set shift [expr {-int(ceil(double([lindex $positions end] + $half - $high) / $pitch)) * $pitch}]
  }
  set first_half [lindex [lindex $entries 0] [expr {$edge eq "south" ? 4 : 5}]]
  if {[lindex $positions 0] + $shift - $first_half < $low} {
    set shift [expr {$shift + int(ceil(double($low - [lindex $positions 0] - $shift + $first_half) / $pitch)) * $pitch}]
    if {[lindex $positions end] + $shift + $half > $high} {
      error [format "Pins: the %d pins of the %s edge need %.3f um, the window holds %.3f um" [llength $entries] \
        $edge [expr {([lindex $positions end] - [lindex $positions 0] + $half + $first_half) / double($dbu)}] \
        [expr {($high - $low) / double($dbu)}]]
    }
  }

  foreach entry $entries position $positions {
    lassign $entry along name layer across half_x half_y
    set position [expr {$position + $shift}]
    switch $edge {
      west { set location [list $across $position] }
      east { set location [list [expr {$die_x1 - $across}] $position] }
      south { set location [list $position $across] }
    }
    place_pin -pin_name $name -layer $layer \
      -location [lmap value $location { expr {$value / double($dbu)} }] \
      -pin_size [list [expr {2.0 * $half_x / $dbu}] [expr {2.0 * $half_y / $dbu}]]
    incr placed
  }
  puts [format "Pins: %d on the %s edge on %s, %.3f to %.3f um, moved %.3f um into the window" [llength $entries] $edge \
    $layer [expr {([lindex $positions 0] + $shift) / double($dbu)}] [expr {([lindex $positions end] + $shift) / double($dbu)}] \
    [expr {$shift / double($dbu)}]]
}
puts "Pins: $placed signal pins placed in the edge order of $::env(FROZEN_PINS_DEF)"
