# The synthesis of tools/synth.tcl on the patched RTL, with its operators built as release 1.1 built
# them wherever the text is the same, so that the ECO layout is proved against a netlist of the same form.
rename synthesize synthesize_anew
proc synthesize {args} {
  synthesize_anew -like $::env(SYNTH_CHOICES) {*}$args
}
source [file join [file dirname [info script]] synth.tcl]
