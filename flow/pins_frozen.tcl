# PINS OF THE FROZEN LAYOUT
# A layout that replaces another in the chip's floorplan keeps its pins: every signal pin is placed on
# the layer, with the shape and at the place that the given DEF has, and the pin placer leaves placed
# pins where they are. The supply pins come from the grid, as in the frozen layout.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set def_file [open $::env(FROZEN_PINS_DEF)]
set in_pins 0
set pins {}
set pin ""
while {[gets $def_file line] >= 0} {
  if {[regexp {^PINS \d+ ;} $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    break
  } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET \S+(.*)$} $line -> name rest]} {
    set pin [expr {[string match "*+ SPECIAL*" $rest] ? "" : $name}]
    set layer ""
  } elseif {$in_pins && $pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    if {$x0 != -$x1 || $y0 != -$y1} {
      error "Pins: $pin in $::env(FROZEN_PINS_DEF) has a shape off its origin"
    }
    set size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
  } elseif {$in_pins && $pin ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $line -> status x y]} {
    lappend pins [list $pin $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $size]
    set pin ""
  }
}
close $def_file

set signal_ports [llength [lsearch -all -inline -not -regexp [lmap port [get_ports *] { get_name $port }] {^(VDD|VSS)$}]]
if {[llength $pins] != $signal_ports} {
  error "Pins: $::env(FROZEN_PINS_DEF) places [llength $pins] signal pins, the design has $signal_ports"
}
foreach entry $pins {
  lassign $entry name layer x y size
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}
puts "Pins: [llength $pins] signal pins placed as in $::env(FROZEN_PINS_DEF)"
