# ECO
# $(call compare_netlists,GOLDEN,CANDIDATE,OUT_DIR): the register pins whose logic differs
compare_netlists = tools/compare_netlists.sh $(1) $(2) $(3)

# $(call synthesize_eco,OUT_DIR,REDUCED_INVERTED,SOURCE,SDC): the logic of the ECO alone
synthesize_eco = gatesyn tools/synth_eco.tcl $(1) $(2) $(3) $(4)

# Repair of the ECO on the routed database, with the layout tool's options that keep start cells in place
eco_repair_tcl := tools/eco_repair.tcl
