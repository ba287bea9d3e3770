# REPORT
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc say {text} {
  puts $text
  puts $::report $text
  flush $::report
}

proc judge {ok text} {
  if {$ok} {
    say "PASS: $text"
  } else {
    say "FAIL: $text"
    incr ::failures
  }
}

# VIEWS
set platform $::env(FLOW_HOME)/platforms/asap7
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram_32x46}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach memory $memories {
  read_lef $platform/lef/$memory.lef
}

# LIBERTY OF THE CORNER
# Every threshold is read, so that a cell of any of them is timed. The memories have one typical view,
# which serves both corners.
set corner $::env(CHECK_CORNER)
set process [dict get {slow SS fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
  }
}
foreach memory $memories {
  read_liberty $platform/lib/NLDM/$memory.lib
}

# LAYOUT
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}

# CONSTRAINTS
# Clocks are propagated before the parasitics, which are not estimated for the nets of an ideal clock.
# A placed layout has no tree yet, so its clocks stay ideal unless the caller asks for propagation. Once
# the tree is routed, the port budgets count from the registers' mean arrival, as in sign-off.
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$routed || $propagate_clocks} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "read from $::env(CHECK_SPEF)"
} elseif {$routed} {
  # The platform's via resistances, which the technology LEF leaves out, go into the extraction too.
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules

  # The extraction stays in the database, and the timer sees it only through a SPEF.
  set spef [file rootname $::env(CHECK_REPORT)].spef
  write_spef $spef
  read_spef $spef
  set parasitics "extracted from the wires of $routed routed nets"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement (no routed nets)"
}
say "layout $::env(CHECK_DEF), [llength [get_cells *]] instances"

# A routed net without parasitics would be timed as a bare pin load. Drivers of nets with no load
# (unused adder carries, unread memory outputs and the unread protection inputs) have no wire.
if {$routed} {
  set annotation [sta::with_output_to_variable text { report_parasitic_annotation -report_unannotated }]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found \d+ partially} $text -> count listing]} {
    judge 0 "the parasitic annotation report could not be read"
  } else {
    set unannotated {}
    foreach name [split [string trim $listing] \n] {
      set name [string trim $name]
      if {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
      } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        judge 0 "unannotated driver $name not found"
        continue
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
          + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
        lappend unannotated $name
      }
    }
    judge [expr {[llength $unannotated] == 0}] [format "%d loaded nets without parasitics (of %d unannotated drivers)%s" \
      [llength $unannotated] $count [expr {[llength $unannotated] ? ", such as [lrange $unannotated 0 2]" : ""}]]
  }
}

say "constraints $::env(CHECK_SDC), corner $corner ($process), parasitics $parasitics, clocks [expr {$routed || $propagate_clocks ? "propagated" : "ideal"}]"
