# CORE
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

# PLACEMENT GRID
# Every memory has its pins on the left edge on M4, and only R0 and MY keep them on the M4 tracks. A macro
# origin lies on a whole site (0.054 um) and on a multiple of 2.16 um in y from the core origin, which is
# both eight rows and 45 M4 tracks.
proc place_memory {name x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]
  set x [expr {$x0 + floor(($x - $x0) / 0.054) * 0.054}]
  set y [expr {$y0 + floor(($y - $y0) / 2.16) * 2.16}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

proc memory_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc macro_box {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }
}

# WEST TABLES
# The phi table at the northwest and the weight table at the southwest, flush with the west core edge and
# pins turned east. The track input pins lie between them.
lassign [memory_size u_phi_table.u_macro] table_width table_height
place_memory u_phi_table.u_macro $core_x0 [expr {$core_y1 - $table_height}] MY
place_memory u_weight_table.u_macro $core_x0 $core_y0 MY

# POSITIONS
# Release 1.1 places the bank channel and the east block by fractions of its core width. A level with an
# outline of its own gives both from a width budget, in um from the core's west edge: MACRO_CHANNEL_X
# for the centre of the bank channel and MACRO_EAST_X for the east edge of the gain table.
proc macro_position {name fraction} {
  upvar core_x0 core_x0 core_width core_width
  if {[info exists ::env($name)]} {
    return [expr {$core_x0 + $::env($name)}]
  }
  expr {$core_x0 + $fraction * $core_width}
}

# SUM BANKS
# Two columns of two, by default at 46% of the core width, around a 16 um channel that holds the adders
# and the forwarding of the vertex-sum loop. The left column turns its pins east into the channel, the
# right column keeps them west.
set channel 16.0
set channel_x [macro_position MACRO_CHANNEL_X 0.46]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort $banks]
lassign [memory_size [lindex $banks 0]] bank_width bank_height
set lower_y [expr {$middle_y - $bank_height}]
set upper_y [expr {$lower_y + ceil($bank_height / 2.16) * 2.16}]
set left_x [expr {$channel_x - $channel / 2 - $bank_width}]
set right_x [expr {$channel_x + $channel / 2}]
set spots [list [list $left_x $lower_y MY] [list $left_x $upper_y MY] [list $right_x $lower_y R0] [list $right_x $upper_y R0]]
foreach bank $banks spot $spots {
  place_memory $bank {*}$spot
}

# EAST BLOCK
# About 66 um wide, with its east edge by default at 85% of the core width, which leaves the refit lanes
# and the output room below the keep-out. From east to west: the gain table above the vertex memory with pins
# east, a 16 um channel for the read registers of the event buffers, then event buffer 1 with pins east
# into the channel and event buffer 0 back to back with it, pins west toward the centre. The two buffers
# stand one halo apart, because their M4 obstructions closer than that break the M4 spacing rule.
lassign [memory_size u_event_buffer_0.u_macro] buffer_width buffer_height
lassign [memory_size u_vertex_memory.u_macro] vertex_width vertex_height
set east_x [macro_position MACRO_EAST_X 0.85]
# A level with an outline of its own may give the buffers' south edge from a height budget, as
# MACRO_BUFFER_Y in um from the core's south edge; by default they are centred and set down on the grid.
if {[info exists ::env(MACRO_BUFFER_Y)]} {
  set buffer_y [expr {$core_y0 + $::env(MACRO_BUFFER_Y)}]
} else {
  set buffer_y [expr {$middle_y - $buffer_height / 2}]
}
set gain_x [expr {$east_x - $table_width}]
set gain_y [expr {$buffer_y + $buffer_height - $table_height}]
place_memory u_gain_table.u_macro $gain_x $gain_y MY
place_memory u_vertex_memory.u_macro [expr {$east_x - $vertex_width}] [expr {$gain_y - 4.32 - $vertex_height}] MY
place_memory u_event_buffer_1.u_macro [expr {$gain_x - $channel - $buffer_width}] $buffer_y MY
place_memory u_event_buffer_0.u_macro [expr {[lindex [macro_box u_event_buffer_1.u_macro] 0] - $::env(MACRO_ROWS_HALO_X) - $buffer_width}] $buffer_y R0

# HOLD BUFFER ROOM
# Every memory input needs about 50 ps of hold at each corner, about five buffers. A soft blockage in front
# of the pins keeps the global placer's logic out of a strip that holds five BUFx2 (0.0729 um2) for each
# input pin at 60% density, so that hold repair finds room next to the pins.
set halo $::env(MACRO_ROWS_HALO_X)
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set inputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  lassign [macro_box [$inst getName]] x0 y0 x1 y1
  set depth [expr {5 * $inputs * 0.0729 / (($y1 - $y0) * 0.6)}]
  if {[$inst getOrient] eq "MY"} {
    set strip [list [expr {$x1 + $halo}] $y0 [expr {$x1 + $halo + $depth}] $y1]
  } else {
    set strip [list [expr {$x0 - $halo - $depth}] $y0 [expr {$x0 - $halo}] $y1]
  }
  set blockage [odb::dbBlockage_create $block {*}[lmap value $strip { expr {round($value * $dbu)} }]]
  $blockage setSoft
  puts [format "Hold buffer room: %s %d inputs, %.2f um strip" [$inst getName] $inputs $depth]
}

# KEEP-OUT
# The chip's process and thermal monitor takes 20 x 20 um at the die's northeast corner: no cell, no
# signal wire on M1 to M7, and no grid below M8.
set keepout [list [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 20 * $dbu}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Rows that reach the keep-out end at its west side, so that neither end caps nor rails enter it. Where
# MONITOR_HALO is set, the rows keep that distance from its west and south sides.
set monitor_halo 0
if {[info exists ::env(MONITOR_HALO)]} {
  set monitor_halo [expr {round($::env(MONITOR_HALO) * $dbu)}]
}
lassign $keepout keep_x0 keep_y0
set row_end [expr {$keep_x0 - $monitor_halo}]
set row_floor [expr {$keep_y0 - $monitor_halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_floor || [$box xMax] <= $row_end} continue
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set sites [expr {($row_end - $row_x) / $spacing}]
  set row_name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $row_name $site $row_x $row_y $orient $direction $sites $spacing
  }
}
