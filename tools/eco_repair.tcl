# REPAIR OF THE ECO
# Cells are neither moved nor rebuilt, so that the start layout stays where it is.
repair_design -verbose
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_cell_moves -skip_placing_again \
  -skip_pin_swap -skip_remap -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -skip_placing_again -verbose
