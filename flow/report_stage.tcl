source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(REPORT_STAGE)
load_design $stage.odb $::env(REPORT_SDC).sdc
set_propagated_clock [all_clocks]

# PARASITICS
# A routed stage is extracted, and the SPEF is read for each corner, since one read annotates only the
# first corner.
switch $::env(REPORT_PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_route {
    estimate_parasitics -global_routing
  }
  extraction {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$stage.spef
    write_spef $spef
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  }
  default {
    error "Report: unknown parasitics $::env(REPORT_PARASITICS)"
  }
}

# SUMMARY FILE
set summary [open $::env(REPORT_FILE) w]
proc note {text} {
  puts $text
  puts $::summary $text
}
note "STAGE $stage, parasitics from $::env(REPORT_PARASITICS)"

# SLACK
# Worst slack, and the total and count of the failing endpoints, of one corner and one check. Without
# a group the timer gives the worst path of each group, and the least of these counts.
proc slack_line {check corner group} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set command [list report_checks -corner $corner -path_delay $delay -group_path_count 1000000 \
    -endpoint_path_count 1 -format end -slack_max 0]
  if {$group ne "all"} {
    lappend command -path_group $group
  }
  with_output_to_variable text $command
  set failing 0
  set total 0.0
  foreach line [split $text \n] {
    if {[regexp {(-[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  with_output_to_variable text [list report_checks -corner $corner -path_delay $delay \
    {*}[expr {$group eq "all" ? "" : "-path_group $group"}] -format end]
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {\s(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $line -> slack]} {
      set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
    }
  }
  if {$worst eq ""} {
    error "Report: no $check path at the $corner corner for $group"
  }
  note [format "%-5s %-4s %-4s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
    $check $corner $group $worst $total $failing]
}

foreach group {clk aclk} {
  slack_line setup slow $group
}
slack_line setup fast all
slack_line hold slow all
slack_line hold fast all

# CLOCK ARRIVALS
# Midway between early and late arrival of the rising edge at each flop's clock pin, by clock and corner,
# as sign-off measures the mean. Port registers are those that ports of the functional interfaces reach.
# The database escapes brackets in names and the timer does not, so names are compared without escapes.
set block [ord::get_db_block]
set flops {}
set memory_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(SDFH|DFF)} [$master getName]]} {
    lappend flops "[$inst getName]/CLK"
  } elseif {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
        lappend memory_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

set port_registers {}
foreach pattern {trk_* res_* s_axi_*} {
  foreach port [get_ports $pattern] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      dict set port_registers "[string map {\\ {}} [get_full_name $cell]]/CLK" 1
    }
  }
}

foreach corner {slow fast} {
  foreach pin [concat $flops $memory_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {[regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
      dict lappend arrivals $corner,$clock $pin [expr {($early + $late) / 2.0}]
    }
  }
}

foreach corner {slow fast} {
  foreach clock {clk aclk} {
    set times {}
    set memory_times {}
    set port_times {}
    dict for {pin time} [dict get $arrivals $corner,$clock] {
      if {$pin in $memory_pins} {
        lappend memory_times $time
        continue
      }
      lappend times $time
      if {[dict exists $port_registers [string map {\\ {}} $pin]]} {
        lappend port_times $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set port_offset [tcl::mathfunc::max {*}[lmap time $port_times { expr {abs($time - $mean)} }]]
    note [format "clock %-4s %-4s flops %5d  insertion %6.1f mean, %6.1f to %6.1f ps, skew %5.1f ps, port registers %d within %4.1f ps" \
      $clock $corner [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $port_times] $port_offset]
    if {[llength $memory_times]} {
      note [format "clock %-4s %-4s memory clock pins %d, %+.1f to %+.1f ps from the mean" $clock $corner \
        [llength $memory_times] [expr {[tcl::mathfunc::min {*}$memory_times] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$memory_times] - $mean}]]
    }
  }
}

# CELLS AND AREA
# Fill, decap and tap cells are counted apart from the logic. Utilization counts cells, taps and
# macros, as sign-off does.
set cells 0
set taps 0
set tap_area 0.0
set cell_area 0.0
set physical 0
set physical_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr physical
    set physical_area [expr {$physical_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] hold*]]
note [format "cells %d (%.1f um2), hold buffers %d, taps %d, fill and decap %d (%.1f um2), macros %.1f um2" \
  $cells $cell_area $buffers $taps $physical $physical_area $macro_area]
note [format "core %.1f um2, utilization %.1f%%" $core_area [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
close $summary
