# Release 1.1's settings, read first, and the derivative's own after them
include flow/config.mk

# OUTLINE
# 379 rows of 0.27 um: a core of 208.98 x 102.33 um and a die of 213.30 x 106.65 um (22,748.4 um2), the
# largest 2:1 outline with release 1.1's margin under 0.80 of release 1.1's die.
export OUTLINE_CORE_ROWS = 379

# MACROS
# From the width budget of the specification's compact floorplan, in um from the core's west edge: the
# west tables with halo and strip take 18.87 um, the bank block 34.88 um, the east block 71.47 um, and the
# three logic columns share the remaining 83.76 um in release 1.1's proportions (65.5%, 4.2%, 30.3%).
export MACRO_CHANNEL_X = 91.19
export MACRO_EAST_X = 181.49

# The rows stop 2.16 um short of each macro's south and north edges, twice release 1.1's halo. On the
# first placements global routing was left a track over at the south-west corner of the west bank column,
# in its 1.08 um halo, where the solver's nets turn around the column; the taller halo gives those turns
# tracks with no cell pins under them.
export MACRO_ROWS_HALO_Y = 2.16

# No cell is placed in the rows from that halo out to 4.32 um under and over each sum bank column. On the
# netlist with the rebuilt resets, global routing was left 5 edges over (the spare base 13) below the
# south-west corner of the west bank column, where the solver's nets turn around it across a pair of M5
# straps, and with these keep-outs none. They are drawn after the spare groups, which they leave at 33.
export POST_PDN_TCL = flow/bank_keepout.tcl
export BANK_KEEPOUT_Y = 4.32

# PINS
# From the outline's pin table, after the macros, and the flow then skips the global placement without
# pins. Each signal pin keeps its edge, layer and place in the order along the edge of release 1.1's
# table, by the rules of flow/pins_ordered.tcl, which derived it.
export PIN_TABLE = pins/compact.pins
export POST_MACRO_PLACE_TCL = flow/pins_table.tcl
export PRE_IO_PLACEMENT_TCL =

# PLACEMENT
# The rows left after halos, strips and the keep-out hold the cells at about 64% at the start and 69% at
# the end; the target density stands above the end figure with margin.
export PLACE_DENSITY = 0.76
