source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# SETUP BY CLOCK
foreach clock {clk aclk} {
  with_output_to_variable text [list report_checks -corner slow -path_delay max -path_group $clock \
    -group_path_count 100000 -endpoint_path_count 1 -format end -slack_max 0]
  set failing 0
  set total 0.0
  set worst 0.0
  foreach line [split $text \n] {
    if {[regexp {(-[0-9.]+) \(VIOLATED\)$} $line -> slack]} {
      incr failing
      set total [expr {$total + $slack}]
      set worst [expr {min($worst, $slack)}]
    }
  }
  puts [format "setup %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
}

# WHOLE DESIGN
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -corner fast -path_delay min -group_path_count 1

# WORST PATHS
foreach clock {clk aclk} {
  report_checks -corner slow -path_delay max -path_group $clock -group_path_count 3 -fields {fanout cap slew}
}
report_design_area
