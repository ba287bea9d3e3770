# DESIGN
export DESIGN_NAME = vrf
export DESIGN_NICKNAME = vrf
export PLATFORM = asap7

export SYNTH_NETLIST_FILES = build/flow/synth/vrf.v
export SDC_FILE = constraints/layout.sdc

# LIBRARIES
# RVT comes first, so taps, ties, fillers and hold buffers are RVT. SLVT is read but barred for now by
# the dont-use list of the make call.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast

export MEMORIES = fakeram_256x64 fakeram_256x128 fakeregfile_64x64 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(foreach memory,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The register files come with an empty GDS.
export GDS_ALLOW_EMPTY = fake.*

# WIRE ESTIMATES
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_TAPCELL_TCL = flow/memory_gates.tcl
export PDN_TCL = flow/pdn.tcl

# PINS
# Every signal pin stands where the outline's pin table puts it. The pins are placed at the pin placement
# step, after the global placement without pins, as the pin placer placed them when the table was
# written: with all pins placed before it, the flow would skip that global placement. The pin placer then
# finds every pin placed. The regions of flow/pins.tcl, set after the macros, stay an input of the
# global placement without pins, which draws each unplaced pin's nets to its region; without them that
# placement, and the whole layout, came out otherwise.
export PIN_TABLE = pins/release_1_1.pins
export PRE_IO_PLACEMENT_TCL = flow/pins_table.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# CLOCK TREE
# The tree is built without the memories and with a bound on skew, since the builder otherwise spends
# skew on timing and moves the port registers off the mean arrival. Timing is repaired in the hook,
# once the SDC has been read again on the built tree.
export PRE_CTS_TCL = flow/clock_tree_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/clock_tree_finish.tcl
export LAYOUT_SDC_FILE = constraints/layout.sdc

# TIMING REPAIR
# Setup is repaired to 25 ps of slack on the layout's estimates. Without that margin, repair stopped at
# zero and the sign-off slack came out between 24 and 34 ps from one layout to the next, as placement
# moved the multiplier paths of the lanes and refit lanes. Hold is repaired with 15 ps in hand at both
# corners, for the few ps by which extracted wires and sign-off's reading of the fast corner fall short
# of the estimates. The memory inputs need 50 ps of hold each, and the floorplan leaves room for their
# buffers.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 15

# ROUTING
# Signals on M2 to M7 (M1 holds only pins and rails), M8 and M9 for the grid alone.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_finish.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = flow/final_parasitics.tcl
