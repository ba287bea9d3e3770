# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]

# MODE
# Scan enable held at the scan flops' SE pins, leaving the gate's test enable free
set_case_analysis 1 [get_pins {u_enable/SE u_first/SE u_second/SE}]

# PORTS
set_input_delay -clock clk -max 2000 [get_ports {scan_en scan_in data_in}]
set_input_delay -clock clk -min 0 [get_ports {scan_en scan_in data_in}]
set_output_delay -clock clk -max 2000 [get_ports scan_out]
set_output_delay -clock clk -min 0 [get_ports scan_out]
