# SYNTHESIS
# $(call synthesize,OUT_DIR,LANES,THREADS,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4)

# PLACE AND ROUTE
# The stock flow runs on the place-and-route tool, which takes OpenROAD's command line and scripts.
LAYOUT_EXE := $(shell command -v laypnr)
layout_flow = $(if $(LAYOUT_EXE),,$(error laypnr is not installed))$(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile OPENROAD_EXE=$(LAYOUT_EXE)

# EQUIVALENCE
# $(call prove_equal,JOB)
prove_equal = eqcheck --config $(1)

# $(call prove_rtl,NETLIST,OUT_DIR,HINTS_DIR,RTL_FILES)
prove_rtl = tools/equiv.sh $(1) $(2) $(3) $(4)
