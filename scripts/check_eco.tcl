set propagate_clocks 1
source [file join [file dirname [info script]] layout_timing.tcl]

set mode $::env(CHECK_MODE)
set role $::env(CHECK_ROLE)

proc figure {args} {
  say "FIGURE [join $args \t]"
}

proc data_pins {inst} {
  set pins {}
  foreach name {D SI} {
    set pin [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slack {pin kind} {
  set value [get_property $pin slack_$kind]
  if {$value eq "" || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc worst {values} {
  set finite [lsearch -all -inline -not -exact $values ""]
  if {[llength $finite] == 0} {
    return ""
  }
  tcl::mathfunc::min {*}$finite
}

# NEW FLOPS AND THEIR LEAVES
# The ECO layout names its leaves; the start layout is measured on the same nets.
if {$role eq "eco"} {
  set flops [get_cells -quiet $::env(CHECK_FLOPS)]
  if {[llength $flops] == 0} {
    judge 0 "no new flop matches $::env(CHECK_FLOPS)"
  }
  set leaves {}
  foreach flop $flops {
    set leaf [get_full_name [get_nets -of_objects [get_pins [get_full_name $flop]/CLK]]]
    if {$leaf ni $leaves} {
      lappend leaves $leaf
    }
  }
} else {
  set leaves $::env(CHECK_LEAVES)
}

# LEAVES
# Load, sink count and the slowest sink slew of each leaf, and the hold slack of each sink's data pins
foreach leaf $leaves {
  set net [get_nets -quiet $leaf]
  if {[llength $net] == 0} {
    judge 0 "leaf $leaf is missing"
    continue
  }
  sta::with_output_to_variable text "report_net -digits 3 $leaf"
  if {![regexp {Total capacitance: *([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    judge 0 "leaf $leaf: no total capacitance in report_net"
    continue
  }
  set load [expr {$high eq "" ? $low : $high}]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  set slews [lmap pin $sinks {get_property $pin slew_max}]
  set holds {}
  foreach pin $sinks {
    foreach data [data_pins [get_cells -of_objects $pin]] {
      lappend holds [slack $data min]
    }
  }
  set hold [worst $holds]
  figure leaf $leaf sinks [llength $sinks] load_ff $load slew_ps [tcl::mathfunc::max {*}$slews] hold_ps $hold
  if {$role eq "eco"} {
    judge [expr {$hold ne "" && $hold >= 0}] [format "leaf %s: %d sinks, worst hold %s ps in %s at %s" \
      $leaf [llength $sinks] $hold $mode $corner]
  }
}

# NEW SCAN HOPS
# Into each new flop's SI and from its QN into the next stage's SI, through any buffers between
if {$role eq "eco" && $mode eq "shift"} {
  foreach flop $flops {
    set name [get_full_name $flop]
    set into [slack [get_pins $name/SI] min]
    set nets [list [get_nets -of_objects [get_pins $name/QN]]]
    set next {}
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[regexp {^(BUF|INV|HB)} $master]} {
          lappend nets [get_nets -of_objects [get_pins [get_full_name $cell]/Y]]
        } elseif {[get_property $pin lib_pin_name] eq "SI"} {
          lappend next $pin
        }
      }
    }
    if {[llength $next] != 1} {
      judge 0 "new flop $name: [llength $next] scan stages after it"
      continue
    }
    set out [slack [lindex $next 0] min]
    figure hop $name into_ps $into out_ps $out next [get_full_name [lindex $next 0]]
    judge [expr {$into ne "" && $out ne "" && $into >= 0 && $out >= 0}] [format \
      "scan hops of %s: hold %s ps into SI and %s ps into %s in shift at %s" $name $into $out \
      [get_full_name [lindex $next 0]] $corner]
  }
}

# FAIL DECISIONS
if {$mode eq "func"} {
  foreach register $::env(CHECK_FAIL_REGISTERS) {
    set cells [get_cells -quiet "$register\$*"]
    if {[llength $cells] != 1} {
      judge 0 "[llength $cells] registers match $register"
      continue
    }
    set d [get_pins [get_full_name $cells]/D]
    figure fail $register setup_ps [slack $d max] hold_ps [slack $d min]
  }
}

say "CHECK DONE"
exit [expr {$failures > 0}]
