# Release 1.1's settings, read first, and the grade's own after them
include flow/config.mk

# CONSTRAINTS
export SDC_FILE = vrf_1100/constraints/layout.sdc
export LAYOUT_SDC_FILE = vrf_1100/constraints/layout.sdc
