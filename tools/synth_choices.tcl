# The release 1.1 synthesis as tools/synth.tcl runs it, which also writes how its operators were built,
# for the synthesis of the patched RTL. The build is the same, so its netlist must equal release 1.1's.
source [file join [file dirname [info script]] synth.tcl]
report_choices > $::env(SYNTH_CHOICES)
