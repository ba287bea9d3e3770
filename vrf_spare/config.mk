# The compact derivative's settings, read first, and the base's own after them
include vrf_compact/config.mk

# SPARE CELLS
# Groups on a grid of about 20 um, one for each 400 um2 of free rows, placed after the taps and the memory
# clock gates and before global placement. The band of 5 um along the core's edges is left to the pins'
# wires.
export POST_TAPCELL_TCL = flow/spares.tcl
export SPARE_PITCH = 20
export SPARE_EDGE_CLEARANCE = 5
