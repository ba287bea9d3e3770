# CLOCK OF EACH FLOP
# Traced back through clock gates and buffers to the clock port. The aclk flops form chain 15 alone and
# the clk flops share chains 0 to 14, so no chain crosses a clock.
set block [ord::get_db_block]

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
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $port {
    clk { dict lappend chains clk $inst }
    aclk { dict lappend chains aclk $inst }
    default { error "Scan: [$inst getName] is clocked by no clock port ($port)" }
  }
}

# SYNCHRONIZER SHAPE
# A flop whose only load is the D pin of one other flop (through at most one buffer or inverter) may be
# the first stage of a synchronizer, so it never ends a chain.
proc feeds_one_flop {flop} {
  set net [[$flop findITerm QN] getNet]
  for {set step 0} {$step < 2 && $net ne "NULL"} {incr step} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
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
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return 0
    }
    set net [[[$load getInst] findITerm Y] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up the west half of a group and down its east half, so that both ends lie near the south edge where
# the scan pins go.
proc loop_order {flops} {
  set placed [lmap flop $flops { list $flop {*}[centre $flop] }]
  set placed [lsort -integer -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -increasing -index 2 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $placed $half end]]
  set order [lmap entry [concat $west $east] { lindex $entry 0 }]
  for {set last [expr {[llength $order] - 1}]} {$last > 0 && [feeds_one_flop [lindex $order $last]]} {incr last -1} {}
  if {$last != [llength $order] - 1} {
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  }
  return $order
}

# CHAIN ORDER
# Each clk chain takes one of 15 columns of equal flop count.
set clk_flops [lsort -integer -index 1 [lmap flop [dict get $chains clk] { list $flop {*}[centre $flop] }]]
set clk_flops [lmap entry $clk_flops { lindex $entry 0 }]
set per_chain [expr {int(ceil([llength $clk_flops] / 15.0))}]
for {set chain 0} {$chain < 15} {incr chain} {
  set order($chain) [loop_order [lrange $clk_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]]
}
set order(15) [loop_order [dict get $chains aclk]]

# STITCH
# SDFH has only QN, so each stage inverts the bit that it shifts on, which the shift patterns allow for.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

for {set chain 0} {$chain < 16} {incr chain} {
  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $order($chain) {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low, so its tie cell goes with the port's old net.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set first [lindex $order($chain) 0]
  set last [lindex $order($chain) end]
  puts [format "Scan: chain %2d, %5d flops of %s, from %s to %s" $chain [llength $order($chain)] \
    [expr {$chain == 15 ? "aclk" : "clk"}] [$first getName] [$last getName]]
}
