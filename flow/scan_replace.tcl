# FLOPS
# Plain flops get a scan twin. Flops with an asynchronous reset (the reset synchronizers) have none and
# stay out of the chains. Any other sequential cell would escape the scan, so it stops the flow.
set block [ord::get_db_block]
set db [ord::get_db]
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx\d_ASAP7_75t_\w+$} $master]} {
    lappend flops $inst
  } elseif {[string match DFFASRHQN* $master]} {
    incr kept
  } elseif {[regexp {^(DFF|DHL|DLL|SDF)} $master]} {
    error "Scan: [$inst getName] ($master) has no scan replacement"
  }
}

# REPLACEMENT
# Each flop becomes the scan flop of the same drive and threshold (DFFHQNxN to SDFHxN) under the same
# name. Both have only QN, and with SE low SDFH stores D exactly as DFFHQN does. SI stays open until the
# chains are stitched after the first global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $flops {
  set name [$flop getName]
  regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} [[$flop getMaster] getName] -> drive suffix
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}
puts "Scan: [llength $flops] flops replaced by scan flops, $kept asynchronous-reset flops left out"
