source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set mode $::env(ECO_MODE)
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

proc fail {text} {
  puts "ECO: FAIL, $text"
  exit 1
}

# REGISTERS BY NAME
# Synthesis appends the register's kind ($_DFFE_PP_ and the like) to its name, and the layout escapes
# brackets. Both are taken off for the look-up.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9_]*$} [$inst getName] -> base]} {
    dict set registers [string map {\\ {}} $base] $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    fail "no register $name"
  }
  dict get $::registers $name
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  $iterm getNet
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  regexp {^INV} [[$inst getMaster] getName]
}

# The first cell ahead of a net that is neither buffer nor inverter, with the inversions on the way
proc source_of {net} {
  set inverted 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list $net $inverted ""]
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst] && ![is_inverter $inst]} {
      return [list $net $inverted $inst]
    }
    if {[is_inverter $inst]} {
      set inverted [expr {!$inverted}]
    }
    set net [pin_net $inst A]
  }
}

# UNATENESS
# Whether a cell's output rises (1), falls (-1) or both (0) with one input, from its Liberty function
proc unateness {inst pin} {
  set master [$inst getMaster]
  set output ""
  set inputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    } else {
      lappend inputs [$mterm getName]
    }
  }
  set function [get_property [lindex [get_lib_pins [$master getName]/$output] 0] function]
  if {$function eq ""} {
    fail "no function for [$master getName]/$output"
  }
  set expression [string map {* && + || ! !} $function]
  set others [lsearch -all -inline -not -exact $inputs $pin]
  set rises 1
  set falls 1
  for {set code 0} {$code < (1 << [llength $others])} {incr code} {
    set values [dict create]
    set bit 0
    foreach other $others {
      dict set values $other [expr {($code >> $bit) & 1}]
      incr bit
    }
    set results {}
    foreach value {0 1} {
      dict set values $pin $value
      set substituted [regsub -all {[A-Za-z_][A-Za-z0-9_]*} $expression {[dict get $values &]}]
      lappend results [expr [subst $substituted]]
    }
    lassign $results low high
    if {$low > $high} {
      set rises 0
    }
    if {$low < $high} {
      set falls 0
    }
  }
  expr {$rises && !$falls ? 1 : ($falls && !$rises ? -1 : 0)}
}

# SELECTION
# Each input of the ECO logic is a net of this layout. A register's output is its QN net, the logic's
# ports ending in _qn take the complement, and an old D net is the net on the changed register's D pin.
set inputs [dict create]
set outputs [dict create]

proc take {port net} {
  dict set ::inputs $port $net
}

for {set bit 0} {$bit < 16} {incr bit} {
  take command_address_qn\[$bit\] [pin_net [register u_regs.command_address\[$bit\]] QN]
}
for {set bit 0} {$bit < 5} {incr bit} {
  take command_data_qn\[$bit\] [pin_net [register u_regs.command_data\[$bit\]] QN]
}
take command_write_qn [pin_net [register u_regs.command_write] QN]
take command_strobe_full_qn [pin_net [register u_regs.command_strobe_full] QN]
take state_qn\[0\] [pin_net [register u_regs.state\[0\]] QN]
take state_qn\[1\] [pin_net [register u_regs.state\[1\]] QN]
take idle_qn [pin_net [register idle] QN]

# The clk reset is the complement of the synchronizer's output, so its QN.
take rst [pin_net [register u_sync_clk.reset_n_out] QN]
take sum_valid_qn [pin_net [register u_accum.add_read] QN]
take valid_9_qn [pin_net [register u_solver.valid\[9\]] QN]
take valid_16_qn [pin_net [register u_solver.valid\[16\]] QN]
for {set bit 8} {$bit <= 26} {incr bit} {
  take pivot_d0_next\[$bit\] [pin_net [register u_solver.pivot_d0\[$bit\]] D]
}

# Changed registers: the old D net goes to the logic, and the logic drives the D pin.
set changed [dict create \
  u_regs.response_error {response_error_old response_error_new} \
  u_solver.failed_d0 {failed_d0_old failed_d0_new} \
  u_solver.failed_d1 {failed_d1_old failed_d1_new} \
  u_solver.failed_d2 {failed_d2_old failed_d2_new}]
for {set bit 0} {$bit < 5} {incr bit} {
  dict set changed u_regs.response_data\[$bit\] [list response_data_old\[$bit\] response_data_new\[$bit\]]
}
dict for {name ports} $changed {
  lassign $ports old new
  set inst [register $name]
  take $old [pin_net $inst D]
  dict set outputs $new [list $inst D]
}

# SOLVER NET OF D1 AND D2
# c_reduced[k] has no name of its own. It is the net nearest to the D pins of pivot_d1[k], pivot_d2[k] and
# y1[k] that all three cones hold. Each of those registers loads it or holds, and never loads its
# complement, so its polarity is the parity of the falling gates on the way, which must agree.
proc cone {net depth_limit} {
  set found [dict create]
  set queue [list [list $net 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net depth parity
    set key [$net getName]
    if {[dict exists $found $key]} {
      lassign [dict get $found $key] - old_depth parities
      if {$parity ni $parities} {
        dict set found $key [list $net [expr {min($depth, $old_depth)}] [concat $parities $parity]]
      }
      continue
    }
    dict set found $key [list $net $depth [list $parity]]
    set iterm [driver $net]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend queue [list [pin_net $inst A] $depth $parity]
    } elseif {[is_inverter $inst]} {
      lappend queue [list [pin_net $inst A] $depth [expr {$parity eq "x" ? "x" : !$parity}]]
    } elseif {$depth < $depth_limit && [[$inst getMaster] getType] eq "CORE" &&
              ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set sense [unateness $inst [[$input getMTerm] getName]]
        set next [expr {$sense == 0 || $parity eq "x" ? "x" : ($sense < 0) ^ $parity}]
        lappend queue [list [$input getNet] [expr {$depth + 1}] $next]
      }
    }
  }
  return $found
}

set reduced_inverted 0
for {set bit 8} {$bit <= 26} {incr bit} {
  set cones [lmap name [list u_solver.pivot_d1\[$bit\] u_solver.pivot_d2\[$bit\] u_solver.y1\[$bit\]] {
    cone [pin_net [register $name] D] 3
  }]
  set nearest {}
  set best 99
  foreach key [dict keys [lindex $cones 0]] {
    if {![dict exists [lindex $cones 1] $key] || ![dict exists [lindex $cones 2] $key]} continue
    set depth [tcl::mathfunc::max {*}[lmap found $cones {lindex [dict get $found $key] 1}]]
    if {$depth == 0} continue
    if {$depth < $best} {
      set best $depth
      set nearest [list $key]
    } elseif {$depth == $best} {
      lappend nearest $key
    }
  }
  if {[llength $nearest] != 1} {
    fail "c_reduced\[$bit\]: [llength $nearest] nets are nearest to pivot_d1, pivot_d2 and y1 ($nearest)"
  }
  set key [lindex $nearest 0]
  set parities [lsort -unique [concat {*}[lmap found $cones {lindex [dict get $found $key] 2}]]]
  if {[llength $parities] != 1 || $parities eq "x"} {
    fail "c_reduced\[$bit\]: no single polarity on $key ($parities)"
  }
  if {$parities} {
    set reduced_inverted [expr {$reduced_inverted | (1 << ($bit - 8))}]
  }
  take reduced_net\[$bit\] [lindex [dict get [lindex $cones 0] $key] 0]
}

# CHANGED POINTS
# What this script patches must be what the comparison of the two synthesized netlists found.
set points [split [string trim [read [open $::env(ECO_POINTS)]]] \n]
set added {}
set expected {}
foreach line $points {
  lassign $line kind name
  if {$kind eq "added"} {
    lappend added $name
  } else {
    lappend expected $line
  }
}
set patched {}
dict for {port target} $outputs {
  lassign $target inst pin
  lappend patched "changed [string map {\\ {}} [$inst getName]]:$pin"
}
if {[lsort $patched] ne [lsort $expected]} {
  fail "the changed points differ from the comparison: patched [lsort $patched], found [lsort $expected]"
}
if {[llength $added] != 5 || [lsort $added] ne [lsort [lmap bit {0 1 2 3 4} {string cat "u_regs.pivot_min\[$bit\]" {$_DFFE_PP_}}]]} {
  fail "the added registers differ from the five of PIVOT_MIN: $added"
}

# SCAN CHAINS
# Each chain is followed from scan_in[c] through buffers and inverters to scan_out[c].
proc next_stages {net} {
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
      if {[is_buffer $inst] || [is_inverter $inst]} {
        lappend nets [pin_net $inst Y]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

set chain_of [dict create]
set successor [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length($chain) 0
  set previous ""
  while {1} {
    set stages [next_stages $net]
    if {[llength $stages] != 1} {
      fail "scan chain $chain: [llength $stages] stages after [expr {$previous eq {} ? {scan_in} : [$previous getName]}]"
    }
    set stage [lindex $stages 0]
    if {$previous ne ""} {
      dict set successor $previous $stage
    }
    if {[string match scan_out* [$stage getName]]} break
    set previous [$stage getInst]
    dict set chain_of $previous $chain
    incr length($chain)
    set net [pin_net $previous QN]
  }
}

# NEW FLOPS
# n sits in the register bank, on the clock leaf of command_data[k], which feeds it. Each flop is spliced
# into a clk chain after a flop behind the same clock gate, on the shortest such chain, which gives the
# chain one more flop and the new hop a neighbour's clock.
proc gate_of {net} {
  lassign [source_of $net] root - gate
  return $gate
}

set bank_gate [gate_of [pin_net [register u_regs.command_data\[0\]] CLK]]
if {$bank_gate eq "" || ![string match ICG* [[$bank_gate getMaster] getName]]} {
  fail "the register bank's flops are not behind a clock gate"
}
set gated {}
set nets [list [pin_net $bank_gate GCLK]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst] || [is_inverter $inst]} {
      lappend nets [pin_net $inst Y]
    } elseif {[dict exists $chain_of $inst]} {
      lappend gated $inst
    }
  }
}

set flops {}
foreach bit {0 1 2 3 4} {
  set feeder [register u_regs.command_data\[$bit\]]
  lassign [$feeder getLocation] x y
  set best ""
  foreach inst $gated {
    set chain [dict get $chain_of $inst]
    if {$chain == 15 || [string match scan_out* [[dict get $successor $inst] getName]]} continue
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    set rank [list $length($chain) $distance]
    if {$best eq "" || [lindex $rank 0] < [lindex $best 0] ||
        ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
      set best [list {*}$rank $inst]
    }
  }
  if {$best eq ""} {
    fail "no clk chain holds a flop behind the register bank's clock gate"
  }
  set after [lindex $best 2]
  set chain [dict get $chain_of $after]
  incr length($chain)
  set name [string map {[ \\[ ] \\]} [lindex [lsort $added] $bit]]
  lappend flops [dict create name $name bit $bit x $x y $y master [[$feeder getMaster] getName] \
    clock [pin_net $feeder CLK] scan_enable [pin_net $after SE] after $after chain $chain]
}

# SELECTION RECORD
# The same selection must come out of the dry run and the ECO.
set selection {}
lappend selection "reduced_inverted [format 0x%05x $reduced_inverted]"
foreach port [lsort -dictionary [dict keys $inputs]] {
  lappend selection "input $port [[dict get $inputs $port] getName]"
}
foreach port [lsort -dictionary [dict keys $outputs]] {
  lassign [dict get $outputs $port] inst pin
  lappend selection "output $port [$inst getName] $pin"
}
foreach flop $flops {
  lappend selection [format "flop %s %s clock %s scan_enable %s chain %d after %s" [dict get $flop name] \
    [dict get $flop master] [[dict get $flop clock] getName] [[dict get $flop scan_enable] getName] \
    [dict get $flop chain] [[dict get $flop after] getName]]
}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend selection "chain $chain $length($chain)"
}

if {$mode eq "select"} {
  set file [open $::env(ECO_SELECTION) w]
  puts $file [join $selection \n]
  close $file

  # TIMING OF THE PORTS
  # Arrival of each input net and required time at each changed D pin, at the slow corner on the start
  # layout's extracted wires, less the clock's mean insertion, for the synthesis of the ECO logic. The new
  # flops' ports count from the clock edge. The D pins keep a margin for the wires still to come.
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
  }
  set insertion [get_property [get_pins [[dict get [lindex $flops 0] after] getName]/CLK] arrival_max_rise]
  set wire_margin 40
  set file [open $::env(ECO_LOGIC_SDC) w]
  puts $file "create_clock -name clk -period 1000"
  puts $file "set_input_delay 80 -clock clk \[get_ports pivot_min_qn*\]"
  puts $file "set_output_delay 50 -clock clk \[get_ports pivot_min_next*\]"
  dict for {port net} $inputs {
    set iterm [driver $net]
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max]
    puts $file [format "set_input_delay %.0f -clock clk \[get_ports {%s}\]" [expr {max(0, $arrival - $insertion)}] $port]
  }
  dict for {port target} $outputs {
    lassign $target inst pin
    set d [get_pins [$inst getName]/$pin]
    set required [expr {[get_property $d arrival_max] + [get_property $d slack_max] - $wire_margin}]
    puts $file [format "set_output_delay %.0f -clock clk \[get_ports {%s}\]" [expr {1000 - ($required - $insertion)}] $port]
  }
  close $file
  puts "ECO: selection of [dict size $inputs] input nets, [dict size $outputs] changed registers and\
    [llength $flops] new flops written; c_reduced inverted on [format 0x%05x $reduced_inverted]"
  exit
}
set recorded [split [string trim [read [open $::env(ECO_SELECTION)]]] \n]
if {$recorded ne $selection} {
  fail "the selection differs from the dry run's ($::env(ECO_SELECTION))"
}

# ECO LOGIC
# The synthesized netlist of the change: a cell a block, pins connected by name to ports or its own nets
set logic_cells {}
set text [read [open $::env(ECO_LOGIC)]]
set cell ""
foreach line [split $text \n] {
  if {[regexp {^  ([A-Za-z]\w*) (\S+) \($} $line -> master name]} {
    set cell [list $master $name]
    set connections {}
  } elseif {$cell ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin net]} {
    lappend connections $pin [string trim $net]
  } elseif {$cell ne "" && [string trim $line] eq ");"} {
    lappend logic_cells [list {*}$cell $connections]
    set cell ""
  }
}
if {[regexp {\n\s*assign } $text] || [llength $logic_cells] == 0} {
  fail "the ECO logic has assignments or no cell"
}

# Cells that lead to the fail terms belong to the solver, the others to the register bank.
set solver_nets {failed_d0_new failed_d1_new failed_d2_new}
set changes 1
while {$changes} {
  set changes 0
  foreach cell $logic_cells {
    lassign $cell master name connections
    set output [dict get $connections Y]
    if {$output ni $solver_nets} continue
    dict for {pin net} $connections {
      if {$pin ne "Y" && $net ni $solver_nets && [regexp {^_\d+_$} $net]} {
        lappend solver_nets $net
        set changes 1
      }
    }
  }
}

set new_nets {}
foreach cell $logic_cells {
  lassign $cell master name connections
  foreach net [dict values $connections] {
    if {![dict exists $inputs $net] && $net ni $new_nets} {
      lappend new_nets $net
    }
  }
}
foreach port [concat [dict keys $outputs] [lmap bit {0 1 2 3 4} {string cat pivot_min_next\[$bit\]}]] {
  if {$port ni $new_nets} {
    fail "the ECO logic does not drive $port"
  }
}

# TOUCHED NETS
# Nets whose pins change: the logic's inputs, the old D nets, the clock leaves and scan enables that
# take the new flops, and the chain nets at each splice.
set touched {}
foreach net [dict values $inputs] {
  if {$net ni $touched} {
    lappend touched $net
  }
}
foreach flop $flops {
  foreach key {clock scan_enable} {
    if {[dict get $flop $key] ni $touched} {
      lappend touched [dict get $flop $key]
    }
  }
  set next [dict get $successor [dict get $flop after]]
  set splice [$next getNet]
  if {$splice ni $touched} {
    lappend touched $splice
  }
}
set new_count [expr {[llength $new_nets] + [llength $flops]}]

# GOALS
# The ECO's own targets, from this selection: the cells and nets above, with an allowance for what comes
# only with the layout. Repair may add up to three buffers at each of the 14 new and changed D pins and
# five scan hops, and the router up to ten antenna diodes. A buffer splits one net in two. The router may
# also re-route neighbours of the touched nets, up to a fifth of them.
set repair_allowance [expr {3 * (14 + 5)}]
set diode_allowance 10
set cells_added [expr {[llength $logic_cells] + [llength $flops]}]
set goal_added [expr {$cells_added + $repair_allowance + $diode_allowance}]
set goal_rerouted [expr {[llength $touched] + $new_count + 2 * ($repair_allowance + $diode_allowance)
                         + ([llength $touched] + $new_count + 4) / 5}]

if {$mode eq "dry"} {
  set file [open $report_dir/dry_run.rpt w]
  puts $file "cells_added $cells_added (logic [llength $logic_cells], flops [llength $flops])"
  puts $file "cells_removed 0"
  puts $file "nets_touched [llength $touched], new [expr {$new_count}]"
  puts $file "goal cells_added max $goal_added"
  puts $file "goal cells_removed max 0"
  puts $file "goal nets_rerouted max $goal_rerouted"
  foreach flop $flops {
    puts $file "except [dict get $flop name] added flop on [[dict get $flop clock] getName]"
  }
  foreach net [lsort [lmap net $touched {$net getName}]] {
    puts $file "touched $net"
  }
  close $file
  puts "ECO: dry run: [llength $logic_cells] logic cells and [llength $flops] flops to add,\
    [llength $touched] nets touched, $new_count new nets; goals: cells_added <= $goal_added,\
    cells_removed <= 0, nets_rerouted <= $goal_rerouted"
  exit
}

# START STATE
# Every start cell is locked through legalization and left out of repair. Fillers are recorded, so that
# those that stay clear of the new cells come back as they were.
set db [ord::get_db]
set start_insts [$block getInsts]
set start_status [dict create]
set fillers {}
foreach inst $start_insts {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  } else {
    dict set start_status $inst [$inst getPlacementStatus]
  }
}
source $::env(FASTROUTE_TCL)
source flow/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)

# 1. FILLERS
remove_fillers
global_route -start_incremental

# NEW FLOPS
# Each starts on its feeder's site, and its chain is cut after the chosen flop.
set new_insts {}
proc new_net {name} {
  set name [string map {[ _ ] {}} $name]
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    fail "net $name exists"
  }
  $net setSigType SIGNAL
  return $net
}

proc new_inst {master name x y} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    fail "no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    fail "instance $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_insts $inst
  return $inst
}

set flop_nets [dict create]
foreach flop $flops {
  set inst [new_inst [dict get $flop master] [dict get $flop name] [dict get $flop x] [dict get $flop y]]
  [$inst findITerm CLK] connect [dict get $flop clock]
  [$inst findITerm SE] connect [dict get $flop scan_enable]
  set output [new_net "eco_pivot_min_qn_[dict get $flop bit]"]
  [$inst findITerm QN] connect $output
  dict set flop_nets pivot_min_qn\[[dict get $flop bit]\] $output

  set after [dict get $flop after]
  set next [dict get $successor $after]
  set splice [$next getNet]
  [$inst findITerm SI] connect $splice
  $next disconnect
  $next connect $output
  dict set successor $after [$inst findITerm SI]
  dict set successor $inst $next
}

# LOGIC
# Cells take the path of the unit whose registers they feed; the logic's own nets are new.
set nets [dict merge $inputs $flop_nets]
foreach flop $flops {
  set net [new_net "eco_pivot_min_next_[dict get $flop bit]"]
  [[$block findInst [dict get $flop name]] findITerm D] connect $net
  dict set nets pivot_min_next\[[dict get $flop bit]\] $net
}
dict for {port target} $outputs {
  lassign $target inst pin
  set net [new_net "eco_pivot_min_$port"]
  [$inst findITerm $pin] disconnect
  [$inst findITerm $pin] connect $net
  dict set nets $port $net
}
foreach cell $logic_cells {
  lassign $cell master name connections
  set unit [expr {[dict get $connections Y] in $solver_nets ? "u_solver" : "u_regs"}]
  set inst [new_inst $master "$unit.eco_pivot_min[string trim $name _]" 0 0]
  dict for {pin net} $connections {
    if {![dict exists $nets $net]} {
      dict set nets $net [new_net "$unit.eco_pivot_min$net"]
    }
    [$inst findITerm $pin] connect [dict get $nets $net]
  }
}
global_connect

# 2. PLACEMENT
# Each logic cell goes to the mean of the pins that it connects, start cells fixed and new cells where
# the last round put them, then the new cells are legalized into the free sites.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set logic_insts [lrange $new_insts [llength $flops] end]

# The mask follows n, which changes only while the block is idle, so its nets weigh little: the cells
# are pulled to the solver's late nets, and the mask's long wires carry no late path.
array unset static
foreach flop $flops {
  set static([dict get $flop_nets pivot_min_qn\[[dict get $flop bit]\]]) 1
}
set changes 1
while {$changes} {
  set changes 0
  foreach inst $logic_insts {
    set inputs_static 1
    set output ""
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[$iterm isOutputSignal]} {
        set output $net
      } elseif {![info exists static($net)]} {
        set inputs_static 0
      }
    }
    if {$inputs_static && $output ne "" && ![info exists static($output)]} {
      set static($output) 1
      set changes 1
    }
  }
}

# A cell's output net carries the paths of all its late inputs, so it weighs as much as they do together,
# and four times that where it drives a changed register's D pin. Placed among its inputs instead, the
# last cell before failed_d2 can land 20 um from the pin, and the late fail paths then need buffers.
array unset d_net
dict for {port target} $outputs {
  set d_net([dict get $nets $port]) 1
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $logic_insts {
    set sum_x 0.0
    set sum_y 0.0
    set total 0.0
    set late_inputs 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal] && ![info exists static($net)]} {
        incr late_inputs
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set weight [expr {[info exists static($net)] ? 0.05 : 1.0}]
      if {[$iterm isOutputSignal] && ![info exists static($net)]} {
        set weight [expr {max(1.0, $late_inputs) * ([info exists d_net($net)] ? 4.0 : 1.0)}]
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if {$peer eq $inst} continue
        if {[dict exists $start_status $peer] || $round > 0 || $peer ni $logic_insts} {
          lassign [centre $peer] x y
          set sum_x [expr {$sum_x + $weight * $x}]
          set sum_y [expr {$sum_y + $weight * $y}]
          set total [expr {$total + $weight}]
        }
      }
    }
    if {$total > 0} {
      $inst setLocation [expr {round($sum_x / $total)}] [expr {round($sum_y / $total)}]
    }
  }
}

dict for {inst status} $start_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
foreach inst $new_insts {
  puts [format "ECO: placed %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    {*}[lmap value [$inst getLocation] {expr {$value / 1000.0}}]]
}

# 3. INCREMENTAL GLOBAL ROUTE
# The wires of every net whose pins changed are removed, so that these nets are routed anew.
proc clear_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

clear_wires $touched
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -through [get_pins u_solver.eco_*/*] -format end -group_path_count 5

# 4. REPAIR
# In func and shift at once: the flow's constraints leave scan_en free. Start cells and untouched nets
# are don't-touch, so only new cells are resized and buffers go only on touched and new nets. The clock
# leaves that take the new flops are left to the tree.
set start_flags [dict create]
foreach inst [dict keys $start_status] {
  dict set start_flags $inst [$inst isDoNotTouch]
  $inst setDoNotTouch 1
}
array unset open
foreach net $touched {
  set open($net) 1
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      set open([$iterm getNet]) 1
    }
  }
}
foreach flop $flops {
  unset -nocomplain open([dict get $flop clock])
}
set net_flags [dict create]
foreach net [$block getNets] {
  dict set net_flags $net [$net isDoNotTouch]
  if {![info exists open($net)] || [$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

array unset before_repair
foreach inst [$block getInsts] {
  set before_repair($inst) 1
}
global_route -start_incremental
source $::env(ECO_REPAIR_TCL)
dict for {inst status} $start_status {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {inst status} $start_status {
  $inst setPlacementStatus $status
}
set repair_insts {}
foreach inst [$block getInsts] {
  if {![info exists before_repair($inst)]} {
    lappend repair_insts $inst
  }
}
set repaired_nets {}
foreach inst $repair_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $repaired_nets} {
      lappend repaired_nets $net
    }
  }
}
clear_wires $repaired_nets
global_route -end_incremental
dict for {inst flag} $start_flags {
  $inst setDoNotTouch $flag
}
dict for {net flag} $net_flags {
  if {[$net getName] ne ""} {
    $net setDoNotTouch $flag
  }
}
puts "ECO: repair added [llength $repair_insts] cells"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# 5. DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# 6. FILL AND SUPPLY
# Start fillers that no new cell overlaps come back under their names; the gaps left get new ones.
set kept 0
foreach filler $fillers {
  lassign $filler name master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set clear 1
  foreach other [concat $new_insts $repair_insts] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    incr kept
  } else {
    odb::dbInst_destroy $inst
  }
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
puts "ECO: [llength $new_insts] cells of the change, [llength $repair_insts] of repair,\
  $kept of [llength $fillers] fillers kept"

set file [open $report_dir/new_cells.txt w]
foreach inst [concat $new_insts $repair_insts] {
  puts $file "[$inst getName] [[$inst getMaster] getName]"
}
close $file

write_db $::env(RESULTS_DIR)/5_route.odb
