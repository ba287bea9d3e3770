# Release 1.1's settings, read first, and the grade's own after them
include flow/config.mk

# CONSTRAINTS
export SDC_FILE = vrf_1100/constraints/layout.sdc
export LAYOUT_SDC_FILE = vrf_1100/constraints/layout.sdc

# PINS
# The grade replaces the 1.0 GHz block in the chip's floorplan, so it takes release 1.1's pin table. The
# pins are placed after the macros, and the flow then skips the global placement without pins.
export POST_MACRO_PLACE_TCL = flow/pins_table.tcl
export PRE_IO_PLACEMENT_TCL =
