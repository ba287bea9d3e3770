set propagate_clocks 0
source [file join [file dirname [info script]] layout_timing.tcl]

# LOOP REGISTERS
set pattern $::env(CHECK_LOOP_REGISTERS)
set registers [get_cells -quiet $pattern]
set inputs [get_pins -quiet -of_objects $registers -filter "lib_pin_name == D"]
say "loop registers $pattern: [llength $registers], data inputs [llength $inputs]"
if {![llength $registers] || [llength $inputs] != [llength $registers]} {
  judge 0 "$pattern matches [llength $registers] registers with [llength $inputs] D pins"
  say "CHECK DONE"
  exit 1
}

# WORST LOOP PATHS
# Only the D pins are endpoints, so that the scan path into SI, which also runs from one loop register
# to another, stays out of the figures.
set checks [dict get {slow {setup max hold min} fast {hold min}} $corner]
foreach {check delay} $checks {
  set ends [find_timing_paths -from $registers -to $inputs -path_delay $delay -group_path_count 1]
  set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    judge 0 "no timed $check path from a loop register back to one at $corner"
    continue
  }
  set from [get_full_name [get_cells -of_objects [get_property [lindex $ends 0] startpoint]]]
  set to [get_full_name [get_cells -of_objects [get_property [lindex $ends 0] endpoint]]]
  say [format "%-6s %-6s %10.1f  %s -> %s" $check $corner $slack $from $to]
  judge [expr {$slack >= 0}] [format "%s slack of the loop at %s is %.1f ps" $check $corner $slack]
}

# BANK READ PATHS
# The sum banks' read data enters the loop at the accumulator's operand registers, where it takes the place
# of the forwarded loop sum. The banks' clock pins sit behind their own gates, so these paths are reported
# beside the loop's own.
set banks [get_cells -quiet u_accum.u_bank_*.u_macro]
set bank_outputs [get_pins -quiet -of_objects $banks -filter "direction == output"]
set operand_inputs [get_pins -quiet -of_objects [get_cells -quiet u_accum.operand*] -filter "lib_pin_name == D"]
if {![llength $bank_outputs] || ![llength $operand_inputs]} {
  judge 0 "[llength $bank_outputs] sum bank outputs (u_accum.u_bank_*.u_macro) and [llength $operand_inputs] operand register inputs (u_accum.operand*)"
}
foreach {check delay} $checks {
  if {![llength $bank_outputs] || ![llength $operand_inputs]} break
  set ends [find_timing_paths -through $bank_outputs -to $operand_inputs -path_delay $delay -group_path_count 1]
  set slack [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : ""}]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    judge 0 "no timed $check path from a sum bank to an operand register at $corner"
    continue
  }
  set from [get_full_name [get_cells -of_objects [get_property [lindex $ends 0] startpoint]]]
  set to [get_full_name [get_cells -of_objects [get_property [lindex $ends 0] endpoint]]]
  say [format "bank read %s at %s: worst slack %.1f ps, %s -> %s" $check $corner $slack $from $to]
}

say "CHECK DONE"
exit [expr {$failures > 0}]
