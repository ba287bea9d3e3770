# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the registers' mean clock arrival, which the SDC finds only once the tree
# stands.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# Midway between early and late arrival of the rising clock edge at the slow corner.
proc slow_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins $pin]]
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2.0}
}

# MEMORY CLOCK PINS
estimate_parasitics -placement
set clk_mean [mean_clock_arrival clk slow]
foreach entry $::memory_clock_pins {
  lassign $entry macro_name pin gate_name
  puts [format "Clock tree: %s/%s behind %s, %+.1f ps from the mean" $macro_name $pin $gate_name \
    [expr {[slow_arrival $macro_name/$pin] - $clk_mean}]]
}

# ACLK BALANCE
# aclk and clk are timed single-cycle against each other, so the smaller aclk tree is delayed at its
# root, one buffer (about 31 ps) at a time, until its mean arrival at the slow corner is within half a
# buffer of that of clk.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set aclk_port [[$block findBTerm aclk] getBBox]
set root_location [list [expr {double([$aclk_port xMin]) / $dbu}] [expr {double([$aclk_port yMax]) / $dbu + 3.0}]]
for {set count 0} {$count < 20} {incr count} {
  set aclk_mean [mean_clock_arrival aclk slow]
  puts [format "Clock tree: mean arrival at the slow corner, clk %.1f ps, aclk %.1f ps" $clk_mean $aclk_mean]
  if {$clk_mean - $aclk_mean <= 15.0} break
  insert_buffer -net [get_name [get_nets -of_objects [get_ports aclk]]] -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name aclk_delay -net_name aclk_delayed -location $root_location
  estimate_parasitics -placement
}

# Once more, so that the reference registers are chosen on the finished tree.
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# SPARE FLOPS
# Spare flops stay free until the tree is built, since the builder can't clock a cell under dont_touch;
# from here on no repair resizes or removes them.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# TIMING REPAIR
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

