lassign $argv out_dir lanes threads
set sources [lrange $argv 3 end]
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner, LVT and RVT. The standard cells come first, since the first file sets the units.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set cell_libs {}
foreach vt {LVT RVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set macro_libs [lmap name {fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram_32x46} { string cat $lib_dir/$name.lib }]
read_liberty {*}$cell_libs {*}$macro_libs

# DFFHQx4 has no scan twin. The others are barred in the layout too.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF*}
set_tie_cells -per_port
set_design_rules -same_polarity

# REGISTERS
# Every register of the source stays, under its own name, so that the register-by-register checks pair them.
set_register_policy keep
set_keep_registers

# DESIGN
read_rtl -top vrf -parameter LANES=$lanes -ignore_assertions {*}$sources

# Modules are kept only to group the cells, which carry their instance path into the flat netlist. The
# logic is still optimised across their borders. A level whose later changes must leave the rest of the
# netlist as it was (SYNTH_APART) builds every module apart instead, with the ports of its text and nothing
# optimised across them. The port rule holds for every kept module at once: with the register bank alone
# kept by name, a change inside it drew the whole netlist anew.
if {[info exists ::env(SYNTH_APART)] && $::env(SYNTH_APART) ne ""} {
  set_keep_hierarchy -all -ports
} else {
  set_keep_hierarchy -all -across
}
link_design
# The constraints of the level, which may source the shared files of constraints/ from the project's root.
read_sdc -read_dir /opt/signoff -read_dir [pwd] $::env(SYNTH_SDC)

# SYNTHESIS
# The make call names the effort as default (releases 1.0 to 1.2) or highest (the speed grade).
set effort [dict get {default medium highest max} $::env(SYNTH_EFFORT)]
# A second build of a level built apart keeps the port times of the first (SYNTH_BORDERS), so that the
# modules whose text is the same come out as they were.
if {[info exists ::env(SYNTH_BORDERS)] && $::env(SYNTH_BORDERS) ne ""} {
  synthesize -effort $effort -stages $out_dir/stages -borders $::env(SYNTH_BORDERS)
} else {
  synthesize -effort $effort -stages $out_dir/stages
}
if {[info exists ::env(SYNTH_APART)] && $::env(SYNTH_APART) ne ""} {
  report_borders > $out_dir/borders.txt
}
write_netlist -flat -paths $out_dir/vrf.v
report_estimate > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt

# CELLS BY INSTANCE
# Read back from the netlist, whose cell names carry the instance path. A made-up name (_123_) lies in a
# module instance, so its prefixes name the instances, and a register counts for the deepest one above it.
set area_of [dict create]
set cells {}
set netlist [open $out_dir/vrf.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s+([A-Za-z]\w*)\s+\\?(\S+)\s+\($} $line -> type name]} {
    if {![dict exists $area_of $type]} {
      dict set area_of $type [get_property [lindex [get_lib_cells */$type] 0] area]
    }
    lappend cells [list $name $type]
  }
}
close $netlist

set instances {vrf 1}
foreach entry $cells {
  set levels [split [lindex $entry 0] .]
  if {[regexp {^_\d+_$} [lindex $levels end]] || [string match u_macro [lindex $levels end]]} {
    set path vrf
    foreach level [lrange $levels 0 end-1] {
      append path .$level
      dict set instances $path 1
    }
  }
}

foreach path [dict keys $instances] {
  set count($path) 0
  set area($path) 0.0
}
foreach entry $cells {
  lassign $entry name type
  set path vrf
  foreach level [lrange [split $name .] 0 end-1] {
    if {![dict exists $instances $path.$level]} break
    append path .$level
  }
  while {1} {
    incr count($path)
    set area($path) [expr {$area($path) + [dict get $area_of $type]}]
    if {$path eq "vrf"} break
    set path [join [lrange [split $path .] 0 end-1] .]
  }
}

set report [open $out_dir/cells_by_instance.rpt w]
puts $report [format "%-44s %8s %10s" Instance Cells "Area um2"]
foreach path [lsort [array names count]] {
  set depth [expr {[llength [split $path .]] - 1}]
  puts $report [format "%-44s %8d %10.1f" [string repeat "  " $depth][lindex [split $path .] end] $count($path) $area($path)]
}
close $report
