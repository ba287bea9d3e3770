# VIEWS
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
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc report {ok text} {
  if {$ok} {
    puts "PASS: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# OUTLINE
set die_width [$die dx]
set die_height [$die dy]
report [expr {$die_width == 2 * $die_height}] "outline [um $die_width] x [um $die_height] um is 2:1"

# SPARE GROUPS
# Only with a group count. Every group spare_gNN holds the cells below, named spare_gNN_<kind>.
set spare_count $::env(CHECK_SPARE_GROUPS)
set spare_mix [dict create]
foreach {kind count cell} {
  inv 4 INVx1 nand2 2 NAND2x1 nor2 2 NOR2x1 nand3 1 NAND3x1 nor3 1 NOR3x1 aoi21 1 AOI21x1 oai21 1 OAI21x1
  aoi22 1 AOI22x1 xor2 1 XOR2x1 buf 2 BUFx2
} {
  for {set index 0} {$index < $count} {incr index} {
    dict set spare_mix ${kind}_$index ${cell}_ASAP7_75t_R
  }
}
dict set spare_mix flop SDFHx1_ASAP7_75t_R
dict set spare_mix tie TIELOx1_ASAP7_75t_R

proc spare_group {group} {
  format spare_g%02d $group
}

proc first_five {faults} {
  join [lrange $faults 0 4] {, }
}

proc fixed {inst} {
  expr {[$inst getPlacementStatus] in {FIRM LOCKED}}
}

set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}

# UTILIZATION AT PLACEMENT START
# Standard cells and macros over the core. Taps come after the core is sized and are shown apart.
if {$::env(CHECK_PART) eq "start"} {
  set cell_area 0.0
  set tap_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  set target $::env(CHECK_UTILIZATION)
  report [expr {abs($utilization - $target) <= 0.5}] [format \
    "utilization at placement start %.2f%% is %g +- 0.5%% (with taps %.2f%%)" \
    $utilization $target [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]

  # Spare groups, their mix and their places, which the check of the placed design compares against
  if {$spare_count ne ""} {
    set groups [dict create]
    set mix_faults {}
    set loose {}
    set places [open $::env(CHECK_SPARE_PLACES) w]
    foreach inst $spares {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      puts $places [list $name $master {*}[$inst getLocation] [$inst getOrient]]
      if {![fixed $inst]} {
        lappend loose $name
      }
      if {![regexp {^(spare_g[0-9]{2,})_(.+)$} $name -> group kind] || ![dict exists $spare_mix $kind]} {
        lappend mix_faults "$name is not of the mix"
        continue
      }
      dict set groups $group $kind $master
    }
    close $places

    set group_faults {}
    for {set group 0} {$group < $spare_count} {incr group} {
      if {![dict exists $groups [spare_group $group]]} {
        lappend group_faults "[spare_group $group] missing"
      }
    }
    foreach group [lsort [dict keys $groups]] {
      scan [string range $group 7 end] %d number
      if {$number >= $spare_count} {
        lappend group_faults "$group extra"
      }
      dict for {kind master} $spare_mix {
        if {![dict exists $groups $group $kind]} {
          lappend mix_faults "${group}_$kind missing"
        } elseif {[dict get $groups $group $kind] ne $master} {
          lappend mix_faults "${group}_$kind is [dict get $groups $group $kind], not $master"
        }
      }
    }
    report [expr {[dict size $groups] == $spare_count && [llength $group_faults] == 0}] \
      "[dict size $groups] spare groups are [spare_group 0] to [spare_group [expr {$spare_count - 1}]]\
      ([llength $group_faults] faults: [first_five $group_faults])"
    report [expr {[dict size $groups] > 0 && [llength $mix_faults] == 0}] \
      "every spare group holds the [dict size $spare_mix] cells of the mix ([llength $mix_faults] faults:\
      [first_five $mix_faults])"
    report [expr {[llength $spares] > 0 && [llength $loose] == 0}] \
      "every one of [llength $spares] spares is FIXED ([llength $loose] are not: [first_five $loose])"
  }
  puts "CHECK DONE"
  exit
}

# DIE
lassign $::env(CHECK_DIE) wanted_width wanted_height
set wanted_width [expr {round($wanted_width * $dbu)}]
set wanted_height [expr {round($wanted_height * $dbu)}]
report [expr {$die_width == $wanted_width && $die_height == $wanted_height}] \
  "die [um $die_width] x [um $die_height] um is [um $wanted_width] x [um $wanted_height] um"

# KEEP-OUT
# 20 x 20 um at the die's northeast corner: a hard placement blockage, an obstruction on each of M1 to M7,
# no cell and no grid shape below M8.
set keep_x0 [expr {[$die xMax] - 20 * $dbu}]
set keep_y0 [expr {[$die yMax] - 20 * $dbu}]
set keep_x1 [$die xMax]
set keep_y1 [$die yMax]
proc covers_keepout {box} {
  expr {[$box xMin] <= $::keep_x0 && [$box yMin] <= $::keep_y0 && [$box xMax] >= $::keep_x1 && [$box yMax] >= $::keep_y1}
}

set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers_keepout [$blockage getBBox]]} {
    set blocked 1
  }
}
report $blocked "keep-out has a hard placement blockage"

foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set found 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers_keepout $box]} {
      set found 1
    }
  }
  report $found "keep-out has a routing blockage on $layer"
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
    lappend intruders [$inst getName]
  }
}
report [expr {[llength $intruders] == 0}] "keep-out holds no cell ([llength $intruders] found: [lrange $intruders 0 4])"

set grid_shapes 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getBottomLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] < 8 && [overlaps $box $keep_x0 $keep_y0 $keep_x1 $keep_y1]} {
        incr grid_shapes
      }
    }
  }
}
report [expr {$grid_shapes == 0}] "keep-out has no grid shape below M8 ($grid_shapes found)"

# PINS
# Side by interface; east and west pins on horizontal layers, south pins on vertical ones, signals on M7
# or below and supply pins on M8 and M9.
proc side_of {box} {
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inside
}

set pin_faults {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend pin_faults "$name has no pin"
    continue
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          lappend pin_faults "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [$box getTechLayer]
  set side [side_of $box]
  switch -glob -- $name {
    trk_* { set wanted west }
    res_* { set wanted east }
    default { set wanted south }
  }
  if {$side ne $wanted} {
    lappend pin_faults "$name on the $side edge, not $wanted"
  }
  if {$wanted eq "east" && [$box yMax] > $keep_y0} {
    lappend pin_faults "$name beside the keep-out"
  }
  if {$name in {clk rst_n aclk aresetn} && abs(([$box xMin] + [$box xMax]) / 2 - [$die xMax] / 2) > 5 * $dbu} {
    lappend pin_faults "$name is more than 5 um from the centre of the south edge"
  }
  set direction [expr {$side in {east west} ? "HORIZONTAL" : "VERTICAL"}]
  if {[$layer getDirection] ne $direction || [$layer getRoutingLevel] > 7} {
    lappend pin_faults "$name on [$layer getName]"
  }
}
report [expr {[llength $pin_faults] == 0}] "every pin on its side and layer ([llength $pin_faults] faults: [lrange $pin_faults 0 4])"

# MACROS
# R0 or MY, inside the core, origin on the site and row grid, M4 pins on track, no overlap.
set site_width 54
set row_height 270
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend macro_faults "$name in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_faults "$name outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend macro_faults "$name off the placement grid at ([um [$box xMin]], [um [$box yMin]])"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set pin_box [$iterm getBBox]
    if {(([$pin_box yMin] + [$pin_box yMax]) / 2 - $m4_origin) % $m4_pitch} {
      lappend macro_faults "$name pin [[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] < [$second getName]} {
      set box [$second getBBox]
      if {[overlaps [$first getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend macro_faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
}
report [expr {[llength $macros] == 10 && [llength $macro_faults] == 0}] \
  "[llength $macros] macros, placed legally ([llength $macro_faults] faults: [lrange $macro_faults 0 4])"

# SCAN CHAINS
# Each chain is followed from scan_in[i] through buffers and inverters, flop by flop, to scan_out[i].
proc buffering {inst} {
  regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc next_stage {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found $bterm
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[buffering $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[buffering $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc feeds_one_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set step 0} {$step < 2 && $net ne "NULL"} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads $iterm
      }
    }
    if {[llength [$net getBTerms]] || [llength $loads] != 1} {
      return 0
    }
    set load [lindex $loads 0]
    set master [[[$load getInst] getMaster] getName]
    if {[regexp {^(DFF|SDFH)} $master]} {
      return [expr {[[$load getMTerm] getName] eq "D"}]
    }
    if {![buffering [$load getInst]]} {
      return 0
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
for {set chain 0} {$chain < 16} {incr chain} {
  set faults {}
  set clocks {}
  set length 0
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set last ""
  while {1} {
    set stages [next_stage $net]
    if {[llength $stages] != 1} {
      lappend faults "[llength $stages] next stages after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    set stage [lindex $stages 0]
    if {[$stage getName] eq "scan_out\[$chain\]"} break
    if {[string match scan_out* [$stage getName]]} {
      lappend faults "ends on [$stage getName]"
      break
    }
    set last [$stage getInst]
    incr length
    dict set clocks [clock_port [[$last findITerm CLK] getNet]] 1
    set net [[$last findITerm QN] getNet]
    if {$length > $scan_flops} {
      lappend faults "loops"
      break
    }
  }
  set wanted [expr {$chain == 15 ? "aclk" : "clk"}]
  if {$length == 0} {
    lappend faults "holds no flop"
  } elseif {[dict keys $clocks] ne $wanted} {
    lappend faults "clocked by [dict keys $clocks], not $wanted alone"
  } elseif {[feeds_one_flop $last]} {
    lappend faults "ends on [$last getName], which may be a synchronizer's first stage"
  }
  incr stitched $length
  report [expr {[llength $faults] == 0}] "scan chain $chain, $length $wanted flops [join $faults {, }]"
}
report [expr {$stitched == $scan_flops && $scan_flops > 0}] "chains hold all $scan_flops scan flops ($stitched stitched)"

set enable_faults 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [clock_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    incr enable_faults
  }
}
report [expr {$scan_flops > 0 && $enable_faults == 0}] "every scan flop's SE is driven from scan_en ($enable_faults are not)"

# SPARES AFTER PLACEMENT
# Every spare of the mix at its floorplan place, every input and the flop's D on the group's tie net, which
# the group's tie cell drives alone, the flop on clk and scan_en, and no spare on a blockage
if {$spare_count ne ""} {
  set floorplan_places [dict create]
  set file [open $::env(CHECK_SPARE_PLACES)]
  foreach line [split [read -nonewline $file] \n] {
    dict set floorplan_places [lindex $line 0] [lrange $line 1 end]
  }
  close $file

  # Spares that a metal-only ECO took are listed by the caller: their inputs are on the ECO's nets.
  set taken {}
  if {$::env(CHECK_SPARES_TAKEN) ne ""} {
    set file [open $::env(CHECK_SPARES_TAKEN)]
    set taken [lmap line [split [read -nonewline $file] \n] { lindex $line 0 }]
    close $file
  }

  set place_faults {}
  set input_faults {}
  set tie_faults {}
  set flop_faults {}
  set checked 0
  set flops 0
  for {set group 0} {$group < $spare_count} {incr group} {
    set prefix [spare_group $group]
    set tie_net ${prefix}_low
    dict for {kind master} $spare_mix {
      set name ${prefix}_$kind
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        lappend place_faults "$name missing"
        continue
      }
      incr checked
      if {![dict exists $floorplan_places $name]} {
        lappend place_faults "$name not in the floorplan"
      } else {
        lassign [dict get $floorplan_places $name] was_master x y orient
        lassign [$inst getLocation] now_x now_y
        if {[[$inst getMaster] getName] ne $was_master} {
          lappend place_faults "$name is [[$inst getMaster] getName], was $was_master"
        }
        if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
          lappend place_faults \
            "$name at ([um $now_x], [um $now_y]) [$inst getOrient], was at ([um $x], [um $y]) $orient"
        }
      }
      if {![fixed $inst]} {
        lappend place_faults "$name not FIXED"
      }

      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$name in $taken} break
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
        if {$kind eq "flop" && $pin ne "D"} continue
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
        if {$net_name ne $tie_net} {
          lappend input_faults "$name/$pin on $net_name"
        }
      }
      if {$kind eq "flop"} {
        incr flops
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        set enable [clock_port [[$inst findITerm SE] getNet]]
        if {$clock ne "clk" || $enable ne "scan_en"} {
          lappend flop_faults "$name clocked from '$clock', enabled from '$enable'"
        }
      }
    }

    set net [$block findNet $tie_net]
    if {$net eq "NULL"} {
      lappend tie_faults "$tie_net missing"
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "OUTPUT"} {
        lappend drivers [$bterm getName]
      }
    }
    if {$drivers ne [list ${prefix}_tie/L]} {
      lappend tie_faults "$tie_net driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
    }
  }

  set blocked {}
  foreach inst $spares {
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[overlaps [$inst getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend blocked [$inst getName]
        break
      }
    }
  }

  set wanted [expr {$spare_count * [dict size $spare_mix]}]
  report [expr {[llength $place_faults] == 0}] \
    "every one of $wanted spares FIXED at its floorplan place ([llength $place_faults] faults: [first_five $place_faults])"
  report [expr {$checked > 0 && [llength $input_faults] == 0}] \
    "every spare input and flop D on its group's tie net, [llength $taken] spares taken by an ECO aside\
    ([llength $input_faults] are not: [first_five $input_faults])"
  report [expr {[llength $tie_faults] == 0}] \
    "every spare tie net driven by its group's tie cell alone ([llength $tie_faults] faults: [first_five $tie_faults])"
  report [expr {$flops > 0 && [llength $flop_faults] == 0}] \
    "every spare flop clocked from clk with SE from scan_en ([llength $flop_faults] are not: [first_five $flop_faults])"
  report [expr {[llength $spares] > 0 && [llength $blocked] == 0}] \
    "no spare overlaps a blockage ([llength $blocked] do: [first_five $blocked])"
}

# SUPPLIES
# Every power and ground pin of every cell and macro on the VDD or VSS net
set supply_pins 0
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report [expr {$supply_pins > 0 && [llength $unconnected] == 0}] \
  "every one of $supply_pins supply pins on VDD or VSS ([llength $unconnected] are not: [lrange $unconnected 0 4])"

# ROUTING LAYERS
# The flow's settings route signals on M1 (pin access) and M2 to M7. A settings file may include another
# first, as the speed grade's does, and the last value of each variable holds.
proc settings_text {path} {
  set file [open $path]
  set text ""
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*include\s+(\S+)} $line -> included]} {
      append text [settings_text $included]
    } else {
      append text $line\n
    }
  }
  close $file
  return $text
}
proc last_setting {text name} {
  set value unset
  foreach {line found} [regexp -all -inline -line "^\\s*export\\s+$name\\s*\[:?\]?=\\s*(\\S+)" $text] {
    set value $found
  }
  return $value
}
set text [settings_text $::env(CHECK_SETTINGS)]
set lowest [last_setting $text MIN_ROUTING_LAYER]
set highest [last_setting $text MAX_ROUTING_LAYER]
report [expr {$lowest in {M1 M2} && $highest eq "M7"}] "signal routing layers $lowest to $highest"

puts "CHECK DONE"
exit [expr {$failures > 0}]
