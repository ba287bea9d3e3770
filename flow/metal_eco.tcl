source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
# The placed base has no clock tree yet, so its clocks stay ideal there.
if {$mode eq "placed"} {
  load_design 3_place.odb 3_place.sdc
} else {
  load_design 6_0_start.odb 6_0_start.sdc
  set_propagated_clock [all_clocks]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

proc fail {text} {
  puts "ECO: FAIL, $text"
  exit 1
}

proc um {value} {
  expr {double($value) / $::dbu}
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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ENDPOINTS OF A GATE
# The registers and macros that a gate's output reaches through logic, as instance/pin, memoized.
proc endpoints {inst} {
  if {[info exists ::reach($inst)]} {
    return $::reach($inst)
  }
  set ::reach($inst) {}
  set found [dict create]
  set net [output_net $inst]
  if {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      dict set found port 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_sequential $load]} {
        dict set found "[$load getName]/[[$iterm getMTerm] getName]" 1
      } else {
        foreach point [endpoints $load] {
          dict set found $point 1
        }
      }
    }
  }
  set ::reach($inst) [dict keys $found]
  return $::reach($inst)
}

# THE CLAMP'S INPUT
# The PIVOT_MIN flops' D pins are the endpoints of the clamp. The gate pins that read command_data[k]
# (k = 2 to 4), directly or through buffers and inverters, and reach no endpoint but those D pins are the
# clamp's input; they are taken with their polarity (1 for command_data[k], 0 for its complement). A gate
# that reads the bit and also reaches other registers would leave the force unconfined: it stops the ECO.
set pivot_d {}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend pivot_d "[[register u_regs.pivot_min\[$bit\]] getName]/D"
}

proc clamp_sinks {net polarity} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[is_sequential $load]} continue
    set reached [endpoints $load]
    set outside [lmap point $reached { expr {$point in $::pivot_d ? [continue] : $point} }]
    if {[llength $reached] && ![llength $outside]} {
      lappend sinks [list $iterm $polarity]
    } elseif {[lsearch -glob $reached "*pivot_min*"] < 0} {
      continue
    } elseif {[regexp {^(BUF|HB)} [[$load getMaster] getName]]} {
      lappend sinks {*}[clamp_sinks [output_net $load] $polarity]
    } elseif {[regexp {^INV} [[$load getMaster] getName]]} {
      lappend sinks {*}[clamp_sinks [output_net $load] [expr {1 - $polarity}]]
    } else {
      fail "[$load getName] reads command_data and reaches PIVOT_MIN and [lindex $outside 0]"
    }
  }
  return $sinks
}

set inputs {}
for {set bit 5} {$bit < 32} {incr bit} {
  set flop [register u_regs.command_data\[$bit\]]
  lappend inputs [list [[$flop findITerm QN] getNet] [centre $flop]]
}
set forced [dict create]
for {set bit 2} {$bit < 5} {incr bit} {
  set flop [register u_regs.command_data\[$bit\]]
  set qn [[$flop findITerm QN] getNet]
  set sinks [clamp_sinks $qn 0]
  if {![llength $sinks]} {
    fail "no gate of the clamp reads command_data\[$bit\]"
  }
  dict set forced $bit [list $qn [centre $flop] $sinks]
  foreach sink $sinks {
    lassign $sink iterm polarity
    puts [format "ECO: clamp input bit %d at %s/%s, %s" $bit [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {$polarity ? "true" : "complement"}]]
  }
}

# SPARES
# Free spare gates: every input on the group's tie-low net and no output net. A role takes its own cell
# first, then a cell that serves with two inputs joined (OAI21 as NAND2, AOI21 and AOI22 as NOR2).
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_g(\d+)_} [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {![regexp {^(INV|NAND2|NAND3|NOR2|NOR3|AOI21|AOI22|OAI21|XOR2|BUF)x} $master -> kind]} continue
  set taken 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set taken 1
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_g*_low [$net getName]])} {
      set taken 1
    }
  }
  if {!$taken} {
    dict lappend free $kind $inst
  }
}
set roles {
  nand3 {NAND3 {A B C}}
  nand2 {NAND2 {A B} OAI21 {{A1 A2} B}}
  nor3 {NOR3 {A B C}}
  nor2 {NOR2 {A B} AOI21 {{A1 A2} B} AOI22 {{A1 A2} {B1 B2}}}
  inv {INV {A}}
}

proc distance {inst point} {
  lassign [centre $inst] x y
  lassign $point px py
  expr {abs($x - $px) + abs($y - $py)}
}

# LOGIC
# hi = |command_data[31:5] from the flops' QN nets: a NAND level gives ORs of two or three bits (one bit
# only inverted), a NOR level the complements of pairs and triples of those, and two NAND3 give z1 and z2
# with z1 | z2 = hi. Each forced bit is then NOR3(command_data[k], z1, z2) for the clamp's pins that read
# the complement, and its inverse for those that read the bit. Four or five gates lie on a path. Each gate
# is a role, its input nets (nets of the base, or names of other gates) and a name for its output net.
set gates {}
proc new_gate {role input_nets} {
  set name [format "eco_clamp_%02d" [llength $::gates]]
  lappend ::gates [list $name $role $input_nets]
  return $name
}

proc level {role_sizes terms} {
  set outputs {}
  set index 0
  foreach {role size} $role_sizes {
    lappend outputs [new_gate $role [lrange $terms $index [expr {$index + $size - 1}]]]
    incr index $size
  }
  if {$index != [llength $terms]} {
    fail "a level takes $index of [llength $terms] terms"
  }
  return $outputs
}

# The inputs go in order along the flops' places, so that neighbours share a gate.
set inputs [lsort -command {apply {{a b} {
  lassign [lindex $a 1] ax ay
  lassign [lindex $b 1] bx by
  expr {$ax + 3 * $ay < $bx + 3 * $by ? -1 : 1}
}}} $inputs]
set input_nets [lmap entry $inputs { lindex $entry 0 }]
set level1 [level {nand3 3 nand3 3 nand2 2 nand2 2 nand2 2 nand2 2 nand2 2 nand2 2 nand2 2 nand2 2 nand2 2 nand2 2 inv 1} \
  $input_nets]
set level2 [level {nor3 3 nor2 2 nor2 2 nor2 2 nor2 2 nor2 2} $level1]
set level3 [level {nand3 3 nand3 3} $level2]

set force_nets [dict create]
dict for {bit entry} $forced {
  lassign $entry qn point sinks
  set true_bit [new_gate inv [list $qn]]
  set complement [new_gate nor3 [list $true_bit {*}$level3]]
  dict set force_nets $bit 0 $complement
  dict set force_nets $bit 1 [new_gate inv [list $complement]]
}

# PLACEMENT OF THE ROLES
# A first pass gives each gate the free spare nearest to its inputs, level by level. Later passes take
# each gate in turn off its spare and give it the free spare of its role nearest to all its pins: the
# drivers of its inputs and the loads of its output (the clamp's pins for the force gates).
set loads_of [dict create]
foreach gate $gates {
  lassign $gate name role inputs
  foreach input $inputs {
    dict lappend loads_of $input $name
  }
}
dict for {bit entry} $forced {
  foreach sink [lindex $entry 2] {
    lassign $sink iterm polarity
    dict lappend loads_of [dict get $force_nets $bit $polarity] [$iterm getInst]
  }
}

set spare_of [dict create]
proc point_of {item} {
  if {[dict exists $::spare_of $item]} {
    return [centre [lindex [dict get $::spare_of $item] 0]]
  }
  if {[string match eco_clamp_* $item]} {
    return ""
  }
  if {![catch {$item getMaster}]} {
    return [centre $item]
  }
  foreach iterm [$item getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  return ""
}

proc pin_points {name inputs} {
  set points {}
  foreach item [concat $inputs [expr {[dict exists $::loads_of $name] ? [dict get $::loads_of $name] : {}}]] {
    set point [point_of $item]
    if {$point ne ""} {
      lappend points $point
    }
  }
  return $points
}

proc cost {inst points} {
  set total 0
  foreach point $points {
    incr total [distance $inst $point]
  }
  return $total
}

proc take_spare {role points} {
  set best ""
  foreach {kind pins} [dict get $::roles $role] {
    if {![dict exists $::free $kind]} continue
    foreach inst [dict get $::free $kind] {
      set total [cost $inst $points]
      if {$best eq "" || $total < [lindex $best 0]} {
        set best [list $total $inst $kind $pins]
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare for a $role"
  }
  lassign $best total inst kind pins
  dict set ::free $kind [lsearch -all -inline -not -exact [dict get $::free $kind] $inst]
  list $inst $kind $pins
}

foreach gate $gates {
  lassign $gate name role inputs
  dict set spare_of $name [take_spare $role [pin_points $name $inputs]]
}
for {set pass 0} {$pass < 6} {incr pass} {
  set order [expr {$pass % 2 ? $gates : [lreverse $gates]}]
  foreach gate $order {
    lassign $gate name role inputs
    lassign [dict get $spare_of $name] inst kind
    dict lappend free $kind $inst
    dict unset spare_of $name
    dict set spare_of $name [take_spare $role [pin_points $name $inputs]]
  }
}

# Then each gate in turn tries every free spare of its role, and a swap with each gate of its role, and
# keeps a change that shortens the longest way from a command_data flop to a pin of the clamp (Manhattan
# distance through the gates' places), or keeps it as long and shortens the total.
set input_point [dict create]
foreach gate $gates {
  foreach input [lindex $gate 2] {
    if {![string match eco_clamp_* $input] && ![dict exists $input_point $input]} {
      dict set input_point $input [point_of $input]
    }
  }
}
set sink_points [dict create]
dict for {name loads} $loads_of {
  if {[string match eco_clamp_* $name]} {
    dict set sink_points $name [lmap load $loads { expr {[string match eco_clamp_* $load] ? [continue] : [centre $load]} }]
  }
}

# The delay of a stage grows with the wire that its gate drives, so a way counts the half perimeter of
# each net on it, from the flop's QN net to the net that reaches the clamp.
set consumers [dict create]
foreach gate $gates {
  foreach input [lindex $gate 2] {
    dict lappend consumers $input [lindex $gate 0]
  }
}

proc half_perimeter_of {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc way_cost {} {
  set place [dict create]
  foreach gate $::gates {
    set name [lindex $gate 0]
    dict set place $name [centre [lindex [dict get $::spare_of $name] 0]]
  }
  set arrival [dict create]
  set worst 0
  set total 0
  dict for {input point} $::input_point {
    set wire [half_perimeter_of [concat [list $point] [lmap load [dict get $::consumers $input] { dict get $place $load }]]]
    dict set arrival $input $wire
    incr total $wire
  }
  foreach gate $::gates {
    lassign $gate name role inputs
    set points [list [dict get $place $name]]
    if {[dict exists $::consumers $name]} {
      lappend points {*}[lmap load [dict get $::consumers $name] { dict get $place $load }]
    }
    lappend points {*}[dict get $::sink_points $name]
    set wire [half_perimeter_of $points]
    incr total $wire
    set latest 0
    foreach input $inputs {
      set latest [expr {max($latest, [dict get $arrival $input])}]
    }
    dict set arrival $name [expr {$latest + $wire}]
    if {[llength [dict get $::sink_points $name]]} {
      set worst [expr {max($worst, $latest + $wire)}]
    }
  }
  list $worst $total
}

proc distance_between {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc better {a b} {
  expr {[lindex $a 0] < [lindex $b 0] || ([lindex $a 0] == [lindex $b 0] && [lindex $a 1] < [lindex $b 1])}
}

set best [way_cost]
puts [format "ECO: nearest spares, longest way %.1f um, total %.1f um" [um [lindex $best 0]] [um [lindex $best 1]]]
for {set pass 0} {$pass < 8} {incr pass} {
  set improved 0
  foreach gate $gates {
    lassign $gate name role
    set candidates {}
    foreach {kind pins} [dict get $roles $role] {
      if {[dict exists $free $kind]} {
        foreach inst [dict get $free $kind] {
          lappend candidates [list free [list $inst $kind $pins]]
        }
      }
    }
    foreach other $gates {
      if {[lindex $other 1] eq $role && [lindex $other 0] ne $name} {
        lappend candidates [list swap [lindex $other 0]]
      }
    }
    foreach candidate $candidates {
      lassign $candidate how what
      set mine [dict get $spare_of $name]
      if {$how eq "free"} {
        dict set spare_of $name $what
      } else {
        dict set spare_of $name [dict get $spare_of $what]
        dict set spare_of $what $mine
      }
      set cost [way_cost]
      if {[better $cost $best]} {
        set best $cost
        set improved 1
        if {$how eq "free"} {
          lassign $what inst kind
          dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
          dict lappend free [lindex $mine 1] [lindex $mine 0]
        }
      } elseif {$how eq "free"} {
        dict set spare_of $name $mine
      } else {
        dict set spare_of $what [dict get $spare_of $name]
        dict set spare_of $name $mine
      }
    }
  }
  if {!$improved} break
}
puts [format "ECO: after %d passes, longest way %.1f um, total %.1f um" [expr {$pass + 1}] \
  [um [lindex $best 0]] [um [lindex $best 1]]]

set chosen {}
foreach gate $gates {
  lassign $gate name role inputs
  lassign [dict get $spare_of $name] inst kind pins
  lappend chosen [list $name $inst $pins $inputs]
}

# THE BANK AND THE SPARES TAKEN
set bank {}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend bank [register u_regs.command_data\[$bit\]]
}
for {set bit 0} {$bit < 5} {incr bit} {
  lappend bank [register u_regs.pivot_min\[$bit\]]
}
set xs [lmap inst $bank { lindex [centre $inst] 0 }]
set ys [lmap inst $bank { lindex [centre $inst] 1 }]
set bank_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
proc outside_bank {inst} {
  lassign [centre $inst] x y
  lassign $::bank_box x0 y0 x1 y1
  set dx [expr {max(0, $x0 - $x, $x - $x1)}]
  set dy [expr {max(0, $y0 - $y, $y - $y1)}]
  expr {hypot($dx, $dy)}
}
puts [format "ECO: command_data and PIVOT_MIN flops within %.1f..%.1f x %.1f..%.1f um" \
  {*}[lmap value [list [lindex $bank_box 0] [lindex $bank_box 2] [lindex $bank_box 1] [lindex $bank_box 3]] { um $value }]]

set groups [dict create]
set farthest 0.0
set report [open $report_dir/spares_$mode.rpt w]
puts $report [format "%-14s %-24s %-18s %8s %8s %10s" Net Spare Cell "x um" "y um" "off bank"]
foreach entry $chosen {
  lassign $entry name inst pins input_nets
  regexp {^spare_g(\d+)_} [$inst getName] -> group
  dict incr groups $group
  set off [um [outside_bank $inst]]
  set farthest [expr {max($farthest, $off)}]
  lassign [centre $inst] x y
  puts $report [format "%-14s %-24s %-18s %8.2f %8.2f %10.2f" $name [$inst getName] [[$inst getMaster] getName] \
    [um $x] [um $y] $off]
}
puts $report ""
puts $report [format "spare cells %d in %d groups (%s), farthest %.1f um from the bank's flops" \
  [llength $chosen] [dict size $groups] [join [lsort [dict keys $groups]] " "] $farthest]
close $report
puts [format "ECO: %d spare cells in %d groups, the farthest %.1f um from the bank's flops" \
  [llength $chosen] [dict size $groups] $farthest]

# CONNECTIONS
# Each taken spare leaves its tie net; its inputs go to the logic's nets and its output drives a new net
# of the logic's name. The clamp's pins then move to the forced nets. Every net whose pins change loses
# its wires, so that routing takes it anew.
if {$mode ne "placed"} {
  source $::env(FASTROUTE_TCL)
  source flow/global_route.tcl
  global_route -start_incremental
}
set touched [dict create]
foreach entry $chosen {
  lassign $entry name inst pins input_nets
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  set output [odb::dbNet_create $block $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    } elseif {[$iterm isInputSignal]} {
      dict set touched [$iterm getNet] 1
      $iterm disconnect
    }
  }
  foreach group_pins $pins net $input_nets {
    set net [expr {[string match eco_clamp_* $net] ? [$block findNet $net] : $net}]
    foreach pin $group_pins {
      [$inst findITerm $pin] connect $net
    }
    dict set touched $net 1
  }
}
dict for {bit entry} $forced {
  foreach sink [lindex $entry 2] {
    lassign $sink iterm polarity
    dict set touched [$iterm getNet] 1
    $iterm disconnect
    $iterm connect [$block findNet [dict get $force_nets $bit $polarity]]
  }
}
set touched [dict keys $touched]
puts "ECO: [llength $chosen] spare cells connected, [llength $touched] nets of the base touched"

# The taken spares stay under dont_touch, and so do the tie nets, which still hold the untaken spares.
foreach entry $chosen {
  [lindex $entry 1] setDoNotTouch 1
}
foreach net $touched {
  if {[string match spare_g*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# TIMING OF THE NEW PATHS
proc new_path_report {tag} {
  set file [open $::report_dir/paths_$tag.rpt w]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_nets eco_clamp_*] \
        -group_path_count 2000 -endpoint_path_count 2000 -unique_paths_to_endpoint]
      set worst ""
      foreach path $paths {
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        puts $file [format "%-5s %-3s %8.1f ps  %s -> %s" $corner $delay $slack $start $end]
        if {[regexp {command_data\[(\d+)\]} $start -> bit]} {
          set key "$corner $delay $bit"
          if {![info exists ::worst_by_bit($key)] || $slack < $::worst_by_bit($key)} {
            set ::worst_by_bit($key) $slack
          }
        }
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      puts [format "ECO: %s, %s corner, %s: %d new paths, worst slack %s ps" $tag $corner $delay [llength $paths] $worst]
    }
  }
  close $file
  foreach corner {slow fast} delay {max min} {
    with_output_to_variable text {
      report_checks -path_delay $delay -corner $corner -through [get_nets eco_clamp_*] -fields {cap slew fanout} -digits 1
    }
    set file [open $::report_dir/worst_${tag}_${corner}_$delay.rpt w]
    puts $file $text
    close $file
  }
}

if {$mode eq "placed"} {
  estimate_parasitics -placement
  new_path_report placed
  set wire 0.0
  foreach entry $chosen {
    set net [$block findNet [lindex $entry 0]]
    set box [$net getTermBBox]
    set wire [expr {$wire + [um [expr {[$box dx] + [$box dy]}]]}]
  }
  puts [format "ECO: placed dry run, %.1f um of new wire (half perimeter of the logic's nets)" $wire]

  # Each path from a command_data flop through the logic: the half perimeters of the nets on its way, the
  # longest way through the force gates taken, and its worst setup slack at the slow corner.
  proc half_perimeter {net} {
    set box [$net getTermBBox]
    um [expr {[$box dx] + [$box dy]}]
  }
  set down [dict create]
  foreach gate [lreverse $gates] {
    set name [lindex $gate 0]
    set longest 0.0
    foreach load [dict get $loads_of $name] {
      if {[string match eco_clamp_* $load]} {
        set longest [expr {max($longest, [dict get $down $load])}]
      }
    }
    dict set down $name [expr {$longest + [half_perimeter [$block findNet $name]]}]
  }
  set file [open $report_dir/paths_per_input_placed.rpt w]
  puts $file [format "%-22s %10s %12s" Input "wire um" "slack ps"]
  for {set bit 5} {$bit < 32} {incr bit} {
    set flop [register u_regs.command_data\[$bit\]]
    set qn [[$flop findITerm QN] getNet]
    set total 0.0
    foreach load [dict get $loads_of $qn] {
      if {[string match eco_clamp_* $load]} {
        set total [expr {max($total, [dict get $down $load])}]
      }
    }
    set slack [expr {[info exists ::worst_by_bit(slow\ max\ $bit)] ? [format %.1f $::worst_by_bit(slow\ max\ $bit)] : "none"}]
    puts $file [format "command_data\[%-2d\]       %10.1f %12s" $bit [expr {$total + [half_perimeter $qn]}] $slack]
  }
  close $file
  exit
}

foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
new_path_report global_route

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

set file [open $report_dir/spares_taken.txt w]
foreach entry $chosen {
  puts $file "[[lindex $entry 1] getName] [lindex $entry 0]"
}
close $file

set file [open $report_dir/touched_nets.txt w]
foreach net [concat $touched [lmap entry $chosen { $block findNet [lindex $entry 0] }]] {
  puts $file [$net getName]
}
close $file
write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO: routed database written"
