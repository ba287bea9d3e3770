# BANK COLUMN KEEP-OUTS
# The solver's nets turn around the corners of each sum bank column, across the M5 strap pairs under and
# over it, and share M2 and M4 there with the pins of the cells in the rows next to the halo. No cell is
# placed in the rows from the halo out to BANK_KEEPOUT_Y um from the column's south and north edges, over
# the column's width and its side halos. The keep-outs are drawn after the grid and the spare groups.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(BANK_KEEPOUT_Y) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]

set columns [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$inst getBBox]
  set x [$box xMin]
  if {[dict exists $columns $x]} {
    lassign [dict get $columns $x] x0 y0 x1 y1
    dict set columns $x [list $x0 [expr {min($y0, [$box yMin])}] $x1 [expr {max($y1, [$box yMax])}]]
  } else {
    dict set columns $x [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

dict for {x column} $columns {
  lassign $column x0 y0 x1 y1
  odb::dbBlockage_create $block [expr {$x0 - $halo_x}] [expr {$y0 - $reach}] [expr {$x1 + $halo_x}] [expr {$y0 - $halo_y}]
  odb::dbBlockage_create $block [expr {$x0 - $halo_x}] [expr {$y1 + $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $reach}]
}
puts [format "Bank keep-outs: %d columns, rows %.2f to %.2f um from their south and north edges" \
  [dict size $columns] [expr {$halo_y / double($dbu)}] [expr {$reach / double($dbu)}]]
