# DIE
# Each interface gets a region of its edge, in which the pin placer picks the places.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

proc macro_edge {name side} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  expr {[$box $side] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# TRACK INPUT
set low [expr {[macro_edge u_weight_table.u_macro yMax] + 2.0}]
set high [expr {[macro_edge u_phi_table.u_macro yMin] - 2.0}]
set_io_pin_constraint -pin_names [port_names trk_*] -region left:$low-$high

# RESULT OUTPUT
set high [expr {$die_height - 20.0 - 2.0}]
set_io_pin_constraint -pin_names [port_names res_*] -region right:0-$high

# CLOCKS AND RESETS
# Side by side at the centre of the south edge, where both clock trees start.
set middle [expr {$die_width / 2.0}]
set clock_pins {rst_n clk aclk aresetn}
set_io_pin_constraint -pin_names $clock_pins -region bottom:[expr {$middle - 2.0}]-[expr {$middle + 2.0}]
set_io_pin_constraint -group -order -pin_names $clock_pins

# AXI4-LITE
set_io_pin_constraint -pin_names [port_names s_axi_*] \
  -region bottom:[expr {0.25 * $die_width}]-[expr {0.75 * $die_width}]

# SCAN
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:*
