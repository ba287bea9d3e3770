# PINS FROM THE PIN TABLE
# Every signal pin is placed on the layer and rectangle that the outline's table gives, and the pin placer
# leaves placed pins where they are. The supply pins come from the grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set table_file [open $::env(PIN_TABLE)]
set rows [dict create]
set table_die ""
while {[gets $table_file line] >= 0} {
  if {[regexp {^# Die: (\S+) x (\S+) um$} $line -> width height]} {
    set table_die [list [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
  } elseif {[regexp {^\s*(#|$)} $line]} {
    continue
  } elseif {[llength $line] == 7} {
    lassign $line port edge layer x0 y0 x1 y1
    dict set rows $port [list $layer $x0 $y0 $x1 $y1]
  } else {
    error "Pins: $::env(PIN_TABLE) has a line that is not a row: $line"
  }
}
close $table_file
if {$table_die ne [list [$die xMax] [$die yMax]] || [$die xMin] != 0 || [$die yMin] != 0} {
  error "Pins: $::env(PIN_TABLE) is for a die of $table_die, the layout's is [$die xMax] [$die yMax]"
}

# EVERY SIGNAL PORT
set ports [lsearch -all -inline -not -regexp [lmap port [get_ports *] { get_name $port }] {^(VDD|VSS)$}]
foreach port $ports {
  if {![dict exists $rows $port]} {
    error "Pins: $port has no row in $::env(PIN_TABLE)"
  }
}
if {[dict size $rows] != [llength $ports]} {
  error "Pins: $::env(PIN_TABLE) has [dict size $rows] rows, the design has [llength $ports] signal ports"
}

dict for {port row} $rows {
  lassign $row layer x0 y0 x1 y1
  place_pin -pin_name $port -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
}

# PLACED AS GIVEN
# place_pin may snap a pin to a grid, so each rectangle is read back.
foreach port $ports {
  lassign [dict get $rows $port] layer x0 y0 x1 y1
  set wanted [list $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]]
  set pins [[$block findBTerm $port] getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "Pins: $port has other than one shape after placement"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {$placed ne $wanted} {
    error "Pins: $port was placed at $placed, the table gives $wanted"
  }
}
puts "Pins: [llength $ports] signal pins placed from $::env(PIN_TABLE)"
