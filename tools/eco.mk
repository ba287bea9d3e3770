# ECO
# $(call synthesize_choices,OUT_DIR,LANES,THREADS,SOURCES,CHOICES): release 1.1's synthesis, writing its choices
synthesize_choices = SYNTH_CHOICES=$(5) gatesyn tools/synth_choices.tcl $(1) $(2) $(3) $(4)

# $(call synthesize_like,OUT_DIR,LANES,THREADS,SOURCES,CHOICES): the same synthesis, built as those choices
synthesize_like = SYNTH_CHOICES=$(5) gatesyn tools/synth_like.tcl $(1) $(2) $(3) $(4)

# $(call compare_netlists,GOLDEN,CANDIDATE,OUT_DIR): the register pins whose logic differs
compare_netlists = tools/compare_netlists.sh $(1) $(2) $(3)

# $(call synthesize_eco,OUT_DIR,REDUCED_INVERTED,SOURCE,SDC): the logic of the ECO alone
synthesize_eco = gatesyn tools/synth_eco.tcl $(1) $(2) $(3) $(4)

# Repair of the ECO on the routed database, with the layout tool's options that keep start cells in place
eco_repair_tcl := tools/eco_repair.tcl

# $(call prove_netlists,GOLDEN,CANDIDATE,OUT_DIR): two netlists equal register by register
prove_netlists = tools/equiv_netlists.sh $(1) $(2) $(3)
