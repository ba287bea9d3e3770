source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EDITS
# Each edit adds the nets whose pins it changes to touched_nets and the cells that it resizes to
# resized_cells, and places new cells near their loads. None is open.
set touched_nets {}
set resized_cells {}

# ROUTING OF THE EDITS
# Only new and resized cells move: the rest is locked through legalization. The wires of every touched
# net are removed, so that the incremental global route and the detailed route redo them alone.
if {[llength $touched_nets]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}
puts "ECO: [llength $touched_nets] nets touched"

write_db $::env(RESULTS_DIR)/5_route.odb
