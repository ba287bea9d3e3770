# Release 1.1's settings, read first, and the grade's own after them
include flow/config.mk

# CONSTRAINTS
export SDC_FILE = vrf_1100/constraints/layout.sdc
export LAYOUT_SDC_FILE = vrf_1100/constraints/layout.sdc

# FLOORPLAN
# The grade replaces the 1.0 GHz block in the chip's floorplan, so its pins are not placed anew: each
# stands where the placed release 1.1 layout has it.
export POST_MACRO_PLACE_TCL = flow/pins_frozen.tcl
export FROZEN_PINS_DEF = build/flow/placed.def
