# MEMORY CLOCK GATES
# Each memory clock pin (clk, rclk, wclk) is driven by a gate of its own next to the pin. The gates stay on
# the clock as nodes of the register tree: the tree builder balances the memory pin behind each gate,
# the gate's delay included, against the registers. On their own pins the memories would get a tree of
# their own, clocked well before the registers. The stub from each gate to its pin is left untouched, or
# the builder puts a buffer into it to balance, and the x4 gate, sized for the 25 fF pin, would drive
# only that buffer.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin]} continue
    set gated_net [$iterm getNet]
    if {$gated_net eq "NULL"} {
      error "Clock tree: [$inst getName]/$pin is not connected"
    }
    set gate ""
    foreach driver [$gated_net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "Clock tree: [$inst getName]/$pin is not driven by a clock gate"
    }
    if {[[$gate findITerm CLK] getNet] eq "NULL"} {
      error "Clock tree: [$gate getName]/CLK is not connected"
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin [$gate getName]]
    $gated_net setDoNotTouch 1
  }
}
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins behind their gates"
