# CLOCK-PATH SLEW LIMITS
# OpenSTA has no command that lists the limits an SDC set on clock paths, so they are caught here as
# set_max_transition passes them on.
set slew_limits [dict create]
rename ::sta::set_slew_limit_clk ::sta::set_slew_limit_clk_kept
proc ::sta::set_slew_limit_clk {clock transitions path_type min_max slew} {
  if {$path_type eq "clk" && $min_max eq "max"} {
    foreach edge [dict get {rise {rise} fall {fall} rise_fall {rise fall}} $transitions] {
      dict set ::slew_limits [sta::get_name $clock] $edge [sta::time_sta_ui $slew]
    }
  }
  ::sta::set_slew_limit_clk_kept $clock $transitions $path_type $min_max $slew
}

set propagate_clocks 1
source [file join [file dirname [info script]] layout_timing.tcl]

set mode $::env(CHECK_MODE)

# Every pin that a clock reaches from the given drivers, through buffers, gates and muxes to the clock
# pins of registers and memories, with the load count of each driver's net.
proc clock_network {drivers} {
  set found [dict create]
  while {[llength $drivers]} {
    set next {}
    foreach driver $drivers {
      set loads 0
      set connected [$driver connected_pin_iterator]
      while {[$connected has_next]} {
        set pin [$connected next]
        if {$pin eq $driver || [$pin is_hierarchical]} continue
        incr loads
        if {[dict exists $found $pin] || ![sta::is_clock $pin]} continue
        dict set found $pin 0
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
        foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
          if {[sta::is_clock $output] && ![dict exists $found $output]} {
            lappend next $output
          }
        }
      }
      $connected finish
      dict set found $driver $loads
    }
    set drivers $next
  }
  return $found
}

# CLOCK ARRIVAL AT EVERY REGISTER
# A register or memory clock pin that no edge reaches is left out of all timing in this mode, as happens
# behind a clock gate whose test enable is held at 1 by case analysis. Such a gate still passes the
# falling edge, and every register and memory of the block triggers on the rising one.
# The write clocks of the two-port memories are not register clock pins to the timer, so every clock pin
# of a memory is added by name.
set memory_pins {}
foreach cell [get_cells *] {
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]]} {
      lappend memory_pins $pin
    }
  }
}
set clock_pins [all_registers -edge_triggered -clock_pins]
set listed [dict create]
foreach pin $clock_pins {
  dict set listed [get_full_name $pin] 1
}
foreach pin $memory_pins {
  if {![dict exists $listed [get_full_name $pin]]} {
    lappend clock_pins $pin
  }
}
set unclocked {}
foreach pin $clock_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
    lappend unclocked [get_full_name $pin]
  }
}
judge [expr {[llength $clock_pins] > 0 && [llength $unclocked] == 0}] [format \
  "%d of %d register and memory clock pins without a clock arrival in %s at %s%s" [llength $unclocked] \
  [llength $clock_pins] $mode $corner [expr {[llength $unclocked] ? ", such as [join [lrange $unclocked 0 2] {, }]" : ""}]]

# MEMORY CLOCK PINS
# Each memory clock pin has a gate of its own. The memories' Liberty tables end at 227 ps of clock slew,
# so the slew at every memory clock pin is held to that at both corners, and the enable setup at each
# gate is reported.
set memory_slew_limit 227.0
say "[llength $memory_pins] memory clock pins in $mode at $corner"
foreach pin $memory_pins {
  set slews [list [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  set driver_cell [expr {$driver eq "" ? "" : [get_cells -of_objects $driver]}]
  set driver_name [expr {$driver eq "" ? "no driver" : "[get_full_name $driver_cell] ([get_property $driver_cell ref_name])"}]
  if {[llength [lmap slew $slews { expr {[string is double -strict $slew] && abs($slew) < 1e20 ? $slew : [continue]} }]] != 2} {
    judge 0 "memory clock pin [get_full_name $pin] has no slew in $mode at $corner"
    continue
  }
  set slew [tcl::mathfunc::max {*}$slews]
  judge [expr {$slew <= $memory_slew_limit}] [format "memory clock pin %s: slew %.1f ps in %s at %s, limit %.0f ps, driven by %s" \
    [get_full_name $pin] $slew $mode $corner $memory_slew_limit $driver_name]
  # The memory's gate, behind any buffers that the tree builder put in front of the pin
  set gate $driver_cell
  while {$gate ne "" && [regexp {^(BUF|INV|CKINV)} [get_property $gate ref_name]]} {
    set input [lindex [get_pins -of_objects $gate -filter "direction == input"] 0]
    set upstream [lindex [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"] 0]
    set gate [expr {$upstream eq "" ? "" : [get_cells -of_objects $upstream]}]
  }
  if {$gate eq "" || ![string match ICG* [get_property $gate ref_name]]} {
    say "memory clock pin [get_full_name $pin]: no clock gate in front of it in $mode at $corner"
    continue
  }
  set driver_cell $gate
  set enable [get_pins -of_objects $driver_cell -filter "lib_pin_name == ENA"]
  set paths [find_timing_paths -to $enable -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    say "memory gate [get_full_name $driver_cell]: no timed enable path in $mode at $corner"
    continue
  }
  say [format "memory gate %s: enable setup slack %.1f ps in %s at %s, from %s" [get_full_name $driver_cell] \
    [get_property [lindex $paths 0] slack] $mode $corner [get_full_name [get_property [lindex $paths 0] startpoint]]]
}

# Worst hold into each memory's data, address and enable pins, which now capture behind the gate
foreach macro [lsort -unique [lmap pin $memory_pins { get_full_name [get_cells -of_objects $pin] }]] {
  set inputs [get_pins -quiet -of_objects [get_cells $macro] -filter "direction == input"]
  set inputs [lmap pin $inputs { expr {[regexp {^[rw]?clk$} [get_property $pin lib_pin_name]] ? [continue] : $pin} }]
  set paths [expr {[llength $inputs] ? [find_timing_paths -to $inputs -path_delay min -group_path_count 1] : {}}]
  if {![llength $paths]} {
    say "memory $macro: no timed hold path into its inputs in $mode at $corner"
    continue
  }
  say [format "memory %s: input hold slack %.1f ps in %s at %s, at %s" $macro [get_property [lindex $paths 0] slack] \
    $mode $corner [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

# REGISTERS BEHIND THE CLOCK GATES
set gates [get_cells -quiet -filter "ref_name =~ ICG*"]
set register_pins [dict create]
foreach pin $clock_pins {
  dict set register_pins [get_full_name $pin] 1
}
set gated {}
foreach gate $gates {
  set count 0
  dict for {pin loads} [clock_network [get_pins -of_objects $gate -filter "direction == output"]] {
    if {[dict exists $register_pins [get_full_name $pin]]} {
      lappend gated [get_cells -of_objects $pin]
      incr count
    }
  }
  say [format "clock gate %s: %d registers reached in %s at %s" [get_full_name $gate] $count $mode $corner]
}
say [format "%d clock gates, %d registers reached behind them in %s at %s" [llength $gates] [llength $gated] $mode $corner]

# Worst setup and hold into the scan data pins of the gated registers, which only the shift mode times
set scan_pins [get_pins -quiet -of_objects $gated -filter "lib_pin_name == SI"]
foreach {side check} {max setup min hold} {
  if {![llength $gates]} break
  set paths {}
  if {[llength $scan_pins]} {
    set paths [find_timing_paths -to $scan_pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  }
  set worst {}
  foreach path $paths {
    if {![llength $worst] || [get_property $path slack] < [lindex $worst 0]} {
      set worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {[llength $worst]} {
    lassign $worst slack from to
    say [format "chain %s behind the gates in %s at %s: worst slack %.1f ps, %s to %s" $check $mode $corner $slack $from $to]
  } else {
    say "chain $check behind the gates in $mode at $corner: no timed path into [llength $scan_pins] scan data pins"
    if {$mode eq "shift"} {
      judge 0 "no chain $check path behind the clock gates is timed in $mode at $corner"
    }
  }
}

# INSERTION DELAY AND SKEW
# The port budgets count from the mean arrival, and a register on a port path may sit 30 ps either side
# of it, so the sinks of one clock are kept within 60 ps of each other.
set skew_limit 60.0
say [format "%-6s %-6s %-6s %6s %9s %9s %9s %9s" clock mode corner sinks "min ps" "mean ps" "max ps" "skew ps"]
set rows {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} continue
  set name [get_name $clock]
  set latencies {}
  set unreached {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $name -edge_triggered -clock_pins] {
      if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![string is double -strict $early] || ![string is double -strict $late]
          || abs($early) > 1e20 || abs($late) > 1e20} {
        lappend unreached [get_full_name $pin]
        continue
      }
      # The SDC derates early and late by the same 5%, so the midpoint is the tree's own delay.
      lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
    }
  }
  if {[llength $unreached]} {
    judge 0 [format "%d registers of %s get no active edge of it in %s at %s, such as %s" \
      [llength $unreached] $name $mode $corner [join [lrange $unreached 0 2] ", "]]
  }
  if {![llength $latencies]} {
    judge 0 "$name reaches no register in $mode at $corner"
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin
  lassign [lindex $latencies end] latest latest_pin
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies { lindex $entry 0 }]] / [llength $latencies]}]
  set skew [expr {$latest - $earliest}]
  say [format "%-6s %-6s %-6s %6d %9.1f %9.1f %9.1f %9.1f" $name $mode $corner [llength $latencies] \
    $earliest $mean $latest $skew]
  lappend rows [list $name $skew $earliest_pin $latest_pin]
}

foreach row $rows {
  lassign $row name skew earliest_pin latest_pin
  judge [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps in %s at %s, limit %.0f ps (earliest %s, latest %s)" \
    $name $skew $mode $corner $skew_limit $earliest_pin $latest_pin]
}

# WIDEST CLOCK NET
set widest 0
foreach clock [all_clocks] {
  dict for {pin loads} [clock_network [get_property $clock sources]] {
    if {$loads > $widest} {
      set widest $loads
      set widest_driver [get_full_name $pin]
    }
  }
}
if {$widest} {
  say "widest clock net: driven by $widest_driver, $widest loads"
}

# CLOCK-PATH SLEW
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $slew_limits $name]} {
    say "clock-path slew of $name: mode $mode sets no limit, so no check is needed"
    continue
  }
  set over {}
  set unmeasured 0
  set pins [dict keys [clock_network [get_property $clock sources]]]
  foreach pin $pins {
    set worst {}
    dict for {edge limit} [dict get $slew_limits $name] {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew] || abs($slew) > 1e20} {
        incr unmeasured
      } elseif {$slew > $limit && (![llength $worst] || $slew - $limit > [lindex $worst 0] - [lindex $worst 2])} {
        set worst [list $slew $edge $limit [get_full_name $pin]]
      }
    }
    if {[llength $worst]} {
      lappend over $worst
    }
  }
  set limits [join [lmap {edge limit} [dict get $slew_limits $name] { format "%s %.1f ps" $edge $limit }] ", "]
  judge [expr {[llength $over] == 0 && $unmeasured == 0}] [format \
    "clock-path slew of %s in %s at %s: %d of %d pins over the limit (%s), %d pin edges with no slew" \
    $name $mode $corner [llength $over] [llength $pins] $limits $unmeasured]
  foreach entry [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    lassign $entry slew edge limit pin
    say [format "  %s %s slew %.1f ps, limit %.1f ps" $pin $edge $slew $limit]
  }
}

say "CHECK DONE"
exit [expr {$failures > 0}]
