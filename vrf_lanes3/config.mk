# Release 1.1's settings, read first, and the three-lane derivative's own after them
include flow/config.mk

# OUTLINE
# 455 rows of 0.27 um: a core of 250.02 x 122.85 um and a die of 254.34 x 127.17 um (32,344.4 um2), sized
# for a start of 54% on the three-lane synthesis and fixed at the derivative's freeze.
export OUTLINE_CORE_ROWS = 455

# MACROS
# From the width budget of the specification's three-lane floorplan, in um from the core's west edge: the
# west tables with halo and strip take 18.87 um, the bank block 34.88 um, the east block 71.47 um and
# the narrow column between the bank block and the east block the compact derivative's 3.53 um. The
# west and east logic columns share the remaining 121.27 um as release 1.1's widths grown by the cell
# area that each holds at three lanes: 78.79 um for the input, the three lanes and the solver, and 42.48
# um for the three refit lanes and the output.
export MACRO_CHANNEL_X = 115.10
export MACRO_EAST_X = 205.39

# From the height budget: the event buffers stand 21.60 um above the core's south edge, which leaves a strip
# of 21.60 um to the south of the pair, where the input unit, the AXI interface and the register bank lie,
# and 17.25 um to the north. The rows stop 2.16 um short of each macro's south and north edges, so that
# the wires turning at the pair's corners find tracks with no cell pins under them. With the pair centred
# and release 1.1's halo, global routing was left a track over at two gcell edges at the south-west
# corner of event buffer 0.
export MACRO_BUFFER_Y = 21.60
export MACRO_ROWS_HALO_Y = 2.16

# PINS
# From the outline's pin table, after the macros, and the flow then skips the global placement without
# pins. Each signal pin keeps its edge, layer and place in the order along the edge of release 1.1's
# table, by the rules of flow/pins_ordered.tcl, which derived it.
export PIN_TABLE = pins/lanes3.pins
export POST_MACRO_PLACE_TCL = flow/pins_table.tcl
export PRE_IO_PLACEMENT_TCL =
