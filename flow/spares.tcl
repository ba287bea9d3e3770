# MEMORY CLOCK GATES
# The gates take the rows in front of the memory clock pins first.
source flow/memory_gates.tcl

# SPARE GROUPS
# One group for each grid point of SPARE_PITCH um that falls on free rows, placed and fixed before global
# placement. A group is two rows of cells, every input on the group's own tie-low cell. The flop is a
# scan flop on the clk port, so the tree builder clocks it from a leaf and the scan step stitches it into
# a chain.
set ::block [ord::get_db_block]
set block $::block
set ::db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::core [$block getCoreArea]
set core $::core
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set ::clearance [expr {round($::env(SPARE_EDGE_CLEARANCE) * $dbu)}]
set ::search [expr {$pitch / 4}]
set ::site [[lindex [$block getRows] 0] getSite]

# Two rows, the tie cell in the middle of the first, next to the flop
set ::rows_of_group {
  {NAND3x1 NOR3x1 TIELOx1 XOR2x1 SDFHx1}
  {INVx1 INVx1 NAND2x1 NOR2x1 AOI21x1 AOI22x1 OAI21x1 NOR2x1 NAND2x1 INVx1 INVx1 BUFx2 BUFx2}
}
set ::group_rows [llength $::rows_of_group]
set ::cell_names {
  NAND3x1 nand3 NOR3x1 nor3 TIELOx1 tie XOR2x1 xor2 SDFHx1 flop INVx1 inv NAND2x1 nand2 NOR2x1 nor2
  AOI21x1 aoi21 AOI22x1 aoi22 OAI21x1 oai21 BUFx2 buf
}

proc row_width {cells} {
  set width 0
  foreach cell $cells {
    incr width [[[ord::get_db] findMaster ${cell}_ASAP7_75t_R] getWidth]
  }
  return $width
}
set ::group_width [tcl::mathfunc::max {*}[lmap cells $::rows_of_group { row_width $cells }]]

# OBSTACLES
# Placed cells (taps, end caps, memory clock gates) and every blockage: the keep-out and the hold
# buffer strips in front of the memory pins.
set ::obstacles {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The pin windows, as boxes in um: the wires of the pins there cross the rows in front of them.
foreach {x0 y0 x1 y1} $::env(SPARE_PIN_WINDOWS) {
  lappend ::obstacles [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
}

proc clear_of {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
      return 0
    }
  }
  return 1
}

set ::rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc row_at {y x0 x1} {
  foreach entry $::rows {
    lassign $entry row a0 b0 a1 b1
    if {$b0 == $y && $a0 <= $x0 && $x1 <= $a1} {
      return $row
    }
  }
  return ""
}

# A place for the group's box near (x, y): two rows on top of each other that both span it, on the site
# grid, clear of obstacles and of the pin band along the core's edge. Tried outward from the grid point.
proc group_place {x y} {
  set site_width [$::site getWidth]
  set row_height [$::site getHeight]
  set steps {0}
  for {set step $site_width} {$step <= $::search} {incr step $site_width} {
    lappend steps $step [expr {-$step}]
  }
  set row_steps {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9}
  foreach row_step $row_steps {
    foreach step $steps {
      set x0 [expr {$x - $::group_width / 2 + $step}]
      set x0 [expr {$x0 - ($x0 - [$::core xMin]) % $site_width}]
      set x1 [expr {$x0 + $::group_width}]
      set y0 [expr {$y - ($y - [$::core yMin]) % $row_height + $row_step * $row_height}]
      set y1 [expr {$y0 + $::group_rows * $row_height}]
      if {$x0 < [$::core xMin] + $::clearance || $x1 > [$::core xMax] - $::clearance} continue
      if {$y0 < [$::core yMin] + $::clearance || $y1 > [$::core yMax] - $::clearance} continue
      set group_rows {}
      for {set row 0} {$row < $::group_rows} {incr row} {
        lappend group_rows [row_at [expr {$y0 + $row * $row_height}] $x0 $x1]
      }
      if {"" in $group_rows || ![clear_of $x0 $y0 $x1 $y1]} continue
      return [list $x0 $group_rows]
    }
  }
  return ""
}

proc place_row {group cells x row} {
  set block $::block
  set y [[$row getBBox] yMin]
  set counts [dict create]
  foreach cell $cells {
    set kind [dict get $::cell_names $cell]
    if {$kind eq "tie" || $kind eq "flop"} {
      set name [format "spare_g%02d_%s" $group $kind]
    } else {
      dict incr ::kind_counts $kind
      set name [format "spare_g%02d_%s_%d" $group $kind [expr {[dict get $::kind_counts $kind] - 1}]]
    }
    set master [$::db findMaster ${cell}_ASAP7_75t_R]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend ::obstacles [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    incr x [$master getWidth]
    lappend ::group_cells $inst
  }
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set columns [expr {max(1, int(double([$core dx]) / $pitch))}]
set grid_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set column_pitch [expr {double([$core dx]) / $columns}]
set row_pitch [expr {double([$core dy]) / $grid_rows}]
set group 0
set skipped 0
set spare_area 0
for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {[$core xMin] + round(($i + 0.5) * $column_pitch)}]
    set y [expr {[$core yMin] + round(($j + 0.5) * $row_pitch)}]
    set place [group_place $x $y]
    if {$place eq ""} {
      incr skipped
      continue
    }
    lassign $place x0 group_rows
    set ::group_cells {}
    set ::kind_counts [dict create]
    set tie_net [odb::dbNet_create $block [format "spare_g%02d_low" $group]]
    set site_width [$::site getWidth]
    foreach cells $::rows_of_group row $group_rows {
      set inset [expr {($::group_width - [row_width $cells]) / 2}]
      place_row $group $cells [expr {$x0 + $inset - $inset % $site_width}] $row
    }

    # Inputs on the tie net; the flop's clock and scan enable on their ports' nets.
    foreach inst $::group_cells {
      set master [$inst getMaster]
      incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pin [$mterm getName]
        if {[$mterm getIoType] eq "OUTPUT"} {
          if {[string match TIELO* [$master getName]]} {
            $iterm connect $tie_net
          }
          continue
        }
        switch -- $pin {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $scan_enable }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      if {![string match SDFH* [$master getName]]} {
        $inst setDoNotTouch 1
      }
    }
    $tie_net setDoNotTouch 1
    incr group
  }
}
puts [format "Spares: %d groups on a %dx%d grid of %.2f x %.2f um, %d grid points on no free rows, %.2f um2" \
  $group $columns $grid_rows [expr {$column_pitch / $dbu}] [expr {$row_pitch / $dbu}] $skipped \
  [expr {double($spare_area) / ($dbu * $dbu)}]]
