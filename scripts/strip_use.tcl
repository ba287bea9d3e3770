# ROUTING USE IN THE STRIPS BESIDE THE EVENT BUFFERS
# The flow's global route leaves no usage map that OpenROAD can read, so the placed cells of its DEF are
# routed again here, with the flow's layer adjustments, and the routing congestion map is read for M2 and
# M4 on gcells of 0.57 um. Each strip runs from 5 um west of event buffer 0 to 5 um east of event buffer 1,
# between the core's edge and the pair. The figure is the use of a gcell's tracks in percent.
# Usage: CHECK_DEF=global_route.def QT_QPA_PLATFORM=offscreen openroad -gui -exit scripts/strip_use.tcl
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
set dbu [$block getDbUnitsPerMicron]
set boxes [lmap name {u_event_buffer_0.u_macro u_event_buffer_1.u_macro} { [$block findInst $name] getBBox }]
set west [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] / double($dbu) - 5.0}]
set east [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] / double($dbu) + 5.0}]
set south [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] / double($dbu)}]
set north [expr {[tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]] / double($dbu)}]
set core [$block getCoreArea]
set strips [list south [expr {[$core yMin] / double($dbu)}] $south north $north [expr {[$core yMax] / double($dbu)}]]

# GLOBAL ROUTE
set_routing_layers -signal M2-M7
source flow/global_route.tcl
global_route -allow_congestion

# USE BY LAYER
set work [file dirname [file normalize $::env(CHECK_DEF)]]
foreach layer {M2 M4} {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing GridX 0.57
  gui::set_heatmap Routing GridY 0.57
  gui::set_heatmap Routing rebuild
  set map $work/strip_use_$layer.csv
  gui::dump_heatmap Routing $map
  foreach {side low high} $strips {
    set values {}
    set worst ""
    set file [open $map]
    gets $file
    while {[gets $file line] >= 0} {
      lassign [split $line ,] x0 y0 x1 y1 value
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      if {$x < $west || $x > $east || $y < $low || $y > $high} continue
      lappend values $value
      if {$worst eq "" || $value > [lindex $worst 0]} {
        set worst [list $value $x $y]
      }
    }
    close $file
    if {![llength $values]} {
      puts "strip_use: FAIL, no gcell of the $side strip on $layer"
      exit 1
    }
    set sorted [lsort -real $values]
    set median [lindex $sorted [expr {int(0.5 * ([llength $sorted] - 1))}]]
    set p90 [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]
    set full [llength [lmap value $values { expr {$value >= 100.0 ? 1 : [continue]} }]]
    puts [format "Strip use: %s %-5s median %5.1f%%, 90th percentile %5.1f%%, full %4.1f%% of %d gcells, worst %5.1f%% at (%.1f, %.1f) um" \
      $layer $side $median $p90 [expr {100.0 * $full / [llength $values]}] [llength $values] [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
  }
}
