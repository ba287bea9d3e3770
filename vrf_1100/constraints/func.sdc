# CLOCKS
# clk at 1.1 GHz; aclk is still divided by two from the same source.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name aclk -period 1818 [get_ports aclk]

# MODE
# Scan enable is held off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# Drivers, uncertainty, derates and the reset bounds are those of release 1.1. The 300 ps bound on
# rst_n and aresetn covers a port buffer and a short wire to the synchronizers (under 50 ps at SS) and
# still leaves the chip's reset tree 609 ps of a clk cycle.
source constraints/common.sdc
source /opt/signoff/sdc.tcl

# The port budgets are release 1.1's, since the track finder, the result wire and the chip's AXI side
# are unchanged around the block.
source constraints/ports.sdc

# SCAN PORTS
# scan_out is read only while the chains shift.
set_false_path -to [get_ports scan_out*]

# The chip holds scan_in still in functional operation, and scan_en deselects the scan data pins that it
# reaches, so it is bounded as an asynchronous input, now to one cycle of 909 ps. The path is a port
# buffer to the first flop of a chain, which is placed near its pin.
set_max_delay 909 -ignore_clock_latency -from [get_ports scan_in*]

# A held input has no hold check.
set_false_path -hold -from [get_ports scan_in*]
