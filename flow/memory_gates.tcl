# MEMORY CLOCK GATES
# Each memory clock pin has a gate of its own that drives nothing else. The gate takes the first free
# sites of the row in front of the pin, just outside the macro's halo, so that the gated net is a short
# stub, and stays fixed from here on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set ::occupied_boxes {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::occupied_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps {x0 y0 x1 y1} {
  foreach box $::occupied_boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 1
    }
  }
  return 0
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set macro_box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin]} continue
    set net [$iterm getNet]
    set gate ""
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set gate [$load getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "Memory gates: [$macro getName]/$pin is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2} {
      error "Memory gates: [$gate getName] drives more than [$macro getName]/$pin"
    }

    # The pin's side of the macro, and the row at the pin's height or the nearest one
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set east [expr {abs($pin_x - [$macro_box xMax]) < abs($pin_x - [$macro_box xMin])}]
    set front [expr {$east ? [$macro_box xMax] + $halo : [$macro_box xMin] - $halo}]
    set width [[$gate getMaster] getWidth]
    set height [[$gate getMaster] getHeight]
    set rows {}
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set reach [expr {2 * $dbu}]
      if {$east && ([$row_box xMin] > $front + $reach || [$row_box xMax] < $front + $width)} continue
      if {!$east && ([$row_box xMax] < $front - $reach || [$row_box xMin] > $front - $width)} continue
      set row_y [expr {([$row_box yMin] + [$row_box yMax]) / 2}]
      lappend rows [list [expr {abs($row_y - $pin_y)}] $row]
    }
    set location ""
    foreach candidate [lsort -integer -index 0 $rows] {
      set row [lindex $candidate 1]
      set row_box [$row getBBox]
      set site [$row getSpacing]
      lassign [$row getOrigin] row_x row_y
      for {set step 0} {$step < 40} {incr step} {
        if {$east} {
          set x [expr {$row_x + (max($front - $row_x, 0) + $site - 1) / $site * $site + $step * $site}]
        } else {
          set x [expr {$row_x + (min($front, [$row_box xMax]) - $width - $row_x) / $site * $site - $step * $site}]
        }
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} break
        if {![overlaps $x $row_y [expr {$x + $width}] [expr {$row_y + $height}]]} {
          set location [list $x $row_y [$row getOrient]]
          break
        }
      }
      if {$location ne ""} break
    }
    if {$location eq ""} {
      error "Memory gates: no free site in front of [$macro getName]/$pin"
    }
    lassign $location x y orient
    $gate setOrient $orient
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend ::occupied_boxes [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
    incr placed
    puts [format "Memory gates: %s (%s) at (%.3f, %.3f) for %s/%s, pin at (%.3f, %.3f)" [$gate getName] \
      [[$gate getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$macro getName] $pin \
      [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  }
}
puts "Memory gates: $placed gates placed"
