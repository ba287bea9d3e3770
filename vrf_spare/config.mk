# The compact derivative's settings, read first, and the base's own after them
include vrf_compact/config.mk

# SPARE CELLS
# Groups on a grid of about 20 um, one for each 400 um2 of free rows, placed after the taps and the memory
# clock gates and before global placement. The band of 5 um along the core's edges is left to the pins'
# wires, and so are two pin windows (x0 y0 x1 y1 in um): the whole channel between the west tables that
# the track pins enter, and 20 um in front of the result pins on the east edge, 2 um beyond them.
export POST_TAPCELL_TCL = flow/spares.tcl
export SPARE_PITCH = 20
export SPARE_EDGE_CLEARANCE = 5
export SPARE_PIN_WINDOWS = 0 44.16 21.03 60.48 193.30 19.76 213.30 43.29

# PLACEMENT
# The groups hold 64.5 um2 of fixed sites and wire their tie nets in 33 places. At the derivative's 0.76
# global routing was left a track over at two gcell edges, beside the group above the west bank column
# and in the channel under event buffer 0, and 0.74 routes with none.
export PLACE_DENSITY = 0.74
# MONITOR HALO
# On the netlist with the AXI port's reset at aclk edges, global routing was left a track over at one
# gcell edge at the south-west corner of the monitor keep-out, where input unit cells stood against both
# of its sides and their nets turned the corner past its M1 to M7 obstruction. The rows end 2.16 um, the
# macros' own halo, short of those sides.
export MONITOR_HALO = 2.16
