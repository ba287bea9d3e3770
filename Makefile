include tools/tools.mk
include Makefile.flow
include Makefile.pins
include Makefile.checks
include Makefile.eco
include Makefile.grade
include Makefile.compact
include Makefile.spare
include Makefile.lanes3
include Makefile.lanes
include Makefile.trial
include Makefile.ci

SIGNOFF_CONFIG := signoff/vrf.toml
SIGNOFF_DIR := build/signoff
SIGNOFF_THREADS ?= 7
# Sign-off runs of make signoff that go side by side
SIGNOFF_JOBS ?= 2
# --record or --release for the whole run of make signoff
SIGNOFF_FLAGS ?=

.PHONY: all bench mutants equiv early signoff check-eco-margins picture

all: place

# FUNCTION
# The testbench on the RTL, as sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/vrf.bench -j $(SIGNOFF_THREADS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(SIGNOFF_DIR)/vrf.mutants -j $(SIGNOFF_THREADS)

# EQUIVALENCE
# The placed netlist, scan chains included, against the RTL
equiv: $(FLOW_DIR)/placed.v
	$(call prove_rtl,$(FLOW_DIR)/placed.v,$(FLOW_DIR)/equiv,$(FLOW_DIR)/synth/stages,$(FLOW_RTL))

# CONSTRAINTS BEFORE ROUTING
early: $(FLOW_DIR)/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_DIR)/vrf.early -j $(SIGNOFF_THREADS)

# SIGN-OFF
# From a clean checkout to GDS and the hand-off views of release 1.1, of the release 1.2 ECO, of the
# speed grade, of the compact derivative, of the spare base, of its metal ECO and of the three-lane
# derivative, then the project's own checks, the sign-off command on the seven designs, two at a time with
# their output in build/signoff/NAME.log, and the ECO's margins against release 1.1. Each runs whatever
# the others give, and the target fails if any failed.
SIGNOFF_NAMES := vrf vrf_pivot_eco vrf_1100 vrf_compact vrf_spare vrf_metal_eco vrf_lanes3

signoff: views eco-views grade-views compact-views spare-views metal-views metal-synth metal-src lanes3-views
	status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(addprefix signoff-,$(SIGNOFF_NAMES)) || status=1; \
	for name in $(SIGNOFF_NAMES); do tail -1 $(SIGNOFF_DIR)/$$name.log; done; \
	$(MAKE) --no-print-directory check-eco-margins || status=1; \
	exit $$status

signoff-%:
	@mkdir -p $(SIGNOFF_DIR)
	signoff run signoff/$*.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|OPEN|N/A|SIGNOFF)|fail' $(SIGNOFF_DIR)/$*.log; exit $$status

# Margins of the ECO layout against release 1.1, from both sign-off reports and both loop checks
check-eco-margins:
	scripts/check_eco_margins $(SIGNOFF_DIR)/vrf/report.json $(SIGNOFF_DIR)/vrf_pivot_eco/report.json \
	  build/checks/accum_loop build/checks/eco/accum_loop

# PICTURE
# The small picture of the final layout that the README shows, made from the final DEF: memories by function,
# the keep-out and the placed cells, without wires
picture: $(FLOW_DIR)/final.def
	LAYOUT_DEF=$< LAYOUT_IMAGE=runs/layout.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_splash -threads 4 flow/readme_picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1
