source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# NEW PATHS ON EXTRACTED WIRES
# Every path through the ECO's nets, by corner and check, with the worst slack of each start flop
set file [open $::env(ECO_REPORT_DIR)/paths_final.rpt w]
foreach corner {slow fast} {
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -through [get_nets eco_clamp_*] \
      -group_path_count 2000 -endpoint_path_count 2000 -unique_paths_to_endpoint]
    array unset worst
    foreach path $paths {
      set slack [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
      regsub {\$_.*$} $start {} start
      if {![info exists worst($start)] || $slack < $worst($start)} {
        set worst($start) $slack
      }
    }
    set all [lmap start [array names worst] { set worst($start) }]
    puts [format "ECO: final, %s corner, %s: %d new paths from %d flops, worst slack %.1f ps" $corner $delay \
      [llength $paths] [array size worst] [tcl::mathfunc::min {*}$all]]
    foreach start [lsort -dictionary [array names worst]] {
      puts $file [format "%-5s %-3s %8.1f ps  %s" $corner $delay $worst($start) $start]
    }
  }
}
close $file
