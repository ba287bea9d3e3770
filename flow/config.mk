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

# FLOORPLAN
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = flow/pdn.tcl

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
