source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EDITS
# Each edit adds the nets whose pins it changes to touched_nets and the cells that it resizes or adds to
# resized_cells, and places new cells near their loads.
set touched_nets {}
set resized_cells {}

# HOLD AFTER EXTRACTION
# The routed design is extracted and timed at the fast corner, and every endpoint still short of hold
# gets a BUFx2 in front of its pin, about 12 ps at FF. The repair before routing works on estimated
# wires and can leave a few picoseconds on a short path, such as a scan input to its chain's first flop.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set hold_count 0
foreach path [find_timing_paths -corner fast -path_delay min -group_path_count 100 -endpoint_path_count 1 \
                -slack_max 0] {
  set pin [get_property $path endpoint]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    puts "ECO: hold at [get_full_name $pin] is not on a cell pin and is left"
    continue
  }
  set net [$iterm getNet]
  set inst [$iterm getInst]
  set buffer [odb::dbInst_create $block $hold_master eco_hold_$hold_count]
  set buffered [odb::dbNet_create $block eco_hold_net_$hold_count]
  $buffered setSigType SIGNAL
  $iterm disconnect
  $iterm connect $buffered
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  lappend touched_nets $net $buffered
  lappend resized_cells $buffer
  puts [format "ECO: hold buffer %s before %s, slack %s" [$buffer getName] [get_full_name $pin] \
    [get_property $path slack]]
  incr hold_count
}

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
