# MEMORY CLOCK PINS
# The tree builder would put the ten memories on a tree of their own, clocked well before the registers.
# Their clock pins (clk, rclk, wclk) come off the clock here and get leaf buffers of the register tree
# once it is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^[rw]?clk$} $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "Clock tree: [$inst getName]/$pin is not connected"
    }
    lappend ::memory_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "Clock tree: [llength $::memory_clock_pins] memory clock pins taken off the clock"
