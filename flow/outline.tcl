# DONT-USE LIST
# The stock floorplan step repairs timing before any stage has read the dont-use list, and would swap
# cells to SLVT. The list is set here, ahead of that repair.
set_dont_use $::env(DONT_USE_CELLS)

# AREA FROM THE NETLIST
# Each flop that the scan step replaces grows to its scan twin of the same drive (DFFHQNxN to SDFHxN).
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    incr flop_count
    set scan_growth [expr {$scan_growth + double([$twin getWidth]) * [$twin getHeight] / ($dbu * $dbu) - $area}]
  }
}

# OUTLINE
# The outline was sized at the first two-lane synthesis for the cells after scan replacement and the
# macros at 54%, and is fixed since RTL freeze: a core of 426 rows. A level with an outline of its own
# gives its row count as OUTLINE_CORE_ROWS. With a core of 2h + 2m by h and a margin m, the die is
# 2h + 4m by h + 2m, which is 2:1. A margin of 2.16 um keeps the core origin on the row grid (0.27 um)
# and on the M4 tracks (0.048 um), so that macros placed on whole rows keep their pins on track.
set margin 2.16
set rows [expr {[info exists ::env(OUTLINE_CORE_ROWS)] ? $::env(OUTLINE_CORE_ROWS) : 426}]
set core_height [expr {$rows * 0.27}]
set core_width [expr {2.0 * $core_height + 2.0 * $margin}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Outline: cells %.1f um2, scan growth %.1f um2 on %d flops, macros %.1f um2" \
  $cell_area $scan_growth $flop_count $macro_area]
puts [format "Outline: core %.3f x %.3f um (%.1f um2, %.1f%% used), die %.3f x %.3f um" \
  $core_width $core_height [expr {$core_width * $core_height}] \
  [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}] $die_width $die_height]
