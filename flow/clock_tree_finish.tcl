# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which the SDC finds only once the tree
# stands.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# UNGATED TREE CELLS OF CLK
# Tree cells that reach the clk port through buffers and inverters alone, so that no clock gate lies
# above them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_port_above {inst} {
  while {1} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
  }
}

set tree_cells {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  if {[clock_port_above $inst] eq "clk"} {
    lappend tree_cells $inst
  }
}
puts "Clock tree: [llength $tree_cells] ungated tree cells on clk"

# Midway between early and late arrival of the rising clock edge at the slow corner.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2.0}
}

# MEMORY CLOCK LEAVES
# Each memory clock pin (25 fF, as much as 55 register clock pins) gets a leaf buffer of its own. The
# buffer stands next to the tree cell that feeds it and drives the long wire to the pin itself, so the
# tree net sees one more input and little wire. Of the sixteen tree cells nearest the pin, each net
# takes three memories at most, and net and buffer size are those that bring the pin closest to 20 ps
# before the registers' mean arrival at the slow corner. An early memory clock helps both the read
# paths, which start with 240 ps of derated clock-to-output, and the 50 ps hold at the memory inputs.
set clk_mean [mean_clock_arrival clk slow]
set target [expr {$clk_mean - 20.0}]
set sizes [lmap name {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx24_ASAP7_75t_R} { [ord::get_db] findMaster $name }]
set used_nets {}
foreach entry $::memory_clock_pins {
  lassign $entry macro_name pin
  set iterm [[$block findInst $macro_name] findITerm $pin]
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set label [string map {. _} "${macro_name}_$pin"]
  set leaf [odb::dbInst_create $block [lindex $sizes 0] "clkbuf_memory_$label"]
  set net [odb::dbNet_create $block "clknet_memory_$label"]
  $net setSigType CLOCK
  [$leaf findITerm Y] connect $net
  $iterm connect $net
  $leaf setPlacementStatus PLACED

  set ranked {}
  foreach cell $tree_cells {
    if {[llength [lsearch -all $used_nets [[[$cell findITerm Y] getNet] getName]]] >= 3} continue
    lassign [$cell getLocation] x y
    lappend ranked [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $cell]
  }
  set best ""
  foreach candidate [lrange [lsort -integer -index 0 $ranked] 0 15] {
    set cell [lindex $candidate 1]
    set source [[$cell findITerm Y] getNet]
    [$leaf findITerm A] connect $source
    $leaf setLocation {*}[$cell getLocation]
    foreach size $sizes {
      $leaf swapMaster $size
      set offset [expr {[slow_arrival $macro_name/$pin] - $target}]
      if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
        set best [list $offset $cell $size]
      }
    }
    [$leaf findITerm A] disconnect
  }
  lassign $best offset cell size
  set source [[$cell findITerm Y] getNet]
  lappend used_nets [$source getName]
  [$leaf findITerm A] connect $source
  $leaf setLocation {*}[$cell getLocation]
  $leaf swapMaster $size
  puts [format "Clock tree: %s/%s on %s by %s, %+.1f ps from the mean" $macro_name $pin \
    [$source getName] [$size getName] [expr {$offset - 20.0}]]
}
estimate_parasitics -placement
set clk_mean [mean_clock_arrival clk slow]

# ACLK BALANCE
# aclk and clk are timed single-cycle against each other, so the smaller aclk tree is delayed at its
# root, one buffer (about 31 ps) at a time, until its mean arrival at the slow corner is within half a
# buffer of that of clk.
set aclk_port [[$block findBTerm aclk] getBBox]
set root_location [list [expr {double([$aclk_port xMin]) / $dbu}] [expr {double([$aclk_port yMax]) / $dbu + 3.0}]]
for {set count 0} {$count < 20} {incr count} {
  set aclk_mean [mean_clock_arrival aclk slow]
  puts [format "Clock tree: mean arrival at the slow corner, clk %.1f ps, aclk %.1f ps" $clk_mean $aclk_mean]
  if {$clk_mean - $aclk_mean <= 15.0} break
  insert_buffer -net [get_name [get_nets -of_objects [get_ports aclk]]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name aclk_delay -net_name aclk_delayed -location $root_location
  estimate_parasitics -placement
}

# Once more, so that the reference registers are chosen on the finished tree.
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
