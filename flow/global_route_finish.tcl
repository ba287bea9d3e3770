# FULL ROUTE AFTER THE REPAIRS
# Repair at global route adds about a thousand hold buffers, and the incremental routes of their nets
# leave gcell edges over capacity around the sum banks. One full route, with its congestion rounds,
# clears them before the routes are saved for detailed routing. The router writes its report only
# where edges stay over capacity, so an empty one stands for none.
set congestion_report $::env(REPORTS_DIR)/congestion_final.rpt
file delete $congestion_report
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose
if {![file exists $congestion_report]} {
  close [open $congestion_report w]
}
estimate_parasitics -global_routing
