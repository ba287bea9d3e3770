source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATHS_STAGE).odb $::env(PATHS_STAGE).sdc
estimate_parasitics -placement

# UNIT OF A CELL
# The first level of the instance path (lane[2], u_solver); cells of the top and the buffers that repair
# adds at the top count as top.
proc unit_of {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set levels [split $name .]
  expr {[llength $levels] > 1 ? [lindex $levels 0] : "top"}
}

# WORST SETUP PATHS AT SS
# One path to an endpoint, worst first
set report [open $::env(PATHS_REPORT) w]
set count $::env(PATHS_COUNT)
set paths [find_timing_paths -corner slow -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
puts $report [format "%-9s %-44s %-44s %5s  %s" "slack ps" start end cells units]
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  set units {}
  set cells 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || ![llength [get_cells -quiet -of_objects $pin]]} continue
    incr cells
    set unit [unit_of $pin]
    if {[lindex $units end] ne $unit} {
      lappend units $unit
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [expr {[llength [get_cells -quiet -of_objects $start]] ? [get_full_name [get_cells -of_objects $start]] : [get_full_name $start]}]
  set end_name [expr {[llength [get_cells -quiet -of_objects $end]] ? [get_full_name [get_cells -of_objects $end]] : [get_full_name $end]}]
  puts $report [format "%+9.1f %-44s %-44s %5d  %s" [get_property $path slack] $start_name $end_name $cells [join $units " > "]]
}
close $report
