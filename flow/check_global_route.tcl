# ARGUMENTS
lassign $argv congestion_file timing_file slack_limit
if {$slack_limit eq "" || ![string is double $slack_limit]} {
  puts stderr "usage: check_global_route.tcl CONGESTION_REPORT TIMING_REPORT SLACK_PS"
  exit 2
}

# OVERFLOW
# Each entry of the congestion report is a gcell edge over its capacity.
set report [open $congestion_file]
set edges 0
set overflow 0
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: \w+ congestion$} $line]} {
    incr edges
  } elseif {[regexp {^\s+comment: capacity:\d+ usage:\d+ congestion:(\d+)$} $line -> tracks]} {
    incr overflow $tracks
  } elseif {![regexp {^\s+(srcs:|bbox =)} $line] && [string trim $line] ne ""} {
    puts stderr "$congestion_file: unknown line: $line"
    exit 2
  }
}
close $report

# SETUP
set report [open $timing_file]
set worst {}
while {[gets $report line] >= 0} {
  if {[regexp {^setup slow +(\w+) +WNS +([-0-9.]+) ps} $line -> clock slack]} {
    dict set worst $clock $slack
  }
}
close $report
if {![dict exists $worst clk] || ![dict exists $worst aclk]} {
  puts stderr "$timing_file: no setup line for clk and aclk at the slow corner"
  exit 2
}

set failed 0
puts "Global route: $edges gcell edges over capacity by $overflow tracks"
if {$edges > 0} {
  set failed 1
}
dict for {clock slack} $worst {
  puts "Global route: setup WNS of $clock at the slow corner $slack ps, limit $slack_limit ps"
  if {$slack < $slack_limit} {
    set failed 1
  }
}
if {$failed} {
  puts stderr "Global route: not ready for detailed routing"
  exit 1
}
