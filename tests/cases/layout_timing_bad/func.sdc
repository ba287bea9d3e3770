# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 2000 [get_ports aclk]

# UNCERTAINTY
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# A clock-path slew limit on clk that its tree misses at the slow corner
set_max_transition -clock_path 12 [get_clocks clk]
