# CLOCKS
create_clock -name clk -period 909 [get_ports clk]
create_clock -name aclk -period 1818 [get_ports aclk]

# MODE
# Scan enable is left free in the layout so that the scan paths, which it holds off in the functional
# mode, get their hold repair too.

source constraints/common.sdc
source /opt/signoff/sdc.tcl

source constraints/ports.sdc

# SCAN INPUTS
# The chains' first flops are timed from scan_in against the mean clock arrival, as in the shift mode,
# so that the flow pads their hold. The setup side of these paths is judged in the shift mode alone.
set clk_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$clk_outside -max 0 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_input_delay {*}$aclk_outside -max 0 [get_ports {scan_in[15]}]
set_input_delay {*}$aclk_outside -min 0 [get_ports {scan_in[15]}]

# scan_out is read only while the chains shift.
set_false_path -to [get_ports scan_out*]

# VERTEX-SUM LOOP
# The loop's slack is a figure of the specification, so the layout repairs the paths from one loop
# register to the D pin of another as if the clock were 55 ps shorter, as in release 1.1: 854 ps at a
# period of 909 ps.
set loop_registers [get_cells -quiet u_accum.loop_sum*]
set_max_delay 854 -from $loop_registers -to [get_pins -of_objects $loop_registers -filter "lib_pin_name == D"]
