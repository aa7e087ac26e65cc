# Scan chains, stitched by location after global placement
#
# The flops are cut by x into SLICE_SCAN_CHAINS chains of equal length. Each chain runs south through the
# western half of its stripe and back north through the eastern half, so that it starts and ends near its
# pins on the north edge.

set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SLICE_SCAN_CHAINS)

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {([llength $flops] + $chain_count - 1) / $chain_count}]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [lsort -integer -decreasing -index 2 [lrange $stripe 0 [expr {$half - 1}]]] \
    [lsort -integer -index 2 [lrange $stripe $half end]]]

  # A chain must not end on a synchronizer's first stage, where the crossing check expects the capture,
  # so the last flop that is none moves to the end.
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  if {$last < [llength $order] - 1} {
    set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
      [list [lindex $order $last]]]
  }

  # Scan input to the first flop, then each QN to the next SI
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # Last QN to the scan output, through an AND gate with scan_en in place of the tie cell that held it low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 930 "nothing drives scan_out\[$chain\]"
  }
  set driver_master [[$driver getMaster] getName]
  # The gate holds the scan output low outside shift, so that it never shows an unreset flop
  if {[string match BUF* $driver_master]} {
    set tie_net [[$driver findITerm A] getNet]
    set tie [lindex [$tie_net getITerms] 0]
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie $iterm
      }
    }
    if {![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      utl::error FLW 932 "scan_out\[$chain\] is buffered from [[$tie getInst] getName], not a tie cell"
    }
    lassign [$driver getLocation] x y
    odb::dbInst_destroy $driver
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  } elseif {[string match TIE* $driver_master]} {
    lassign [$driver getLocation] x y
    odb::dbInst_destroy $driver
  } else {
    utl::error FLW 931 "scan_out\[$chain\] is driven by $driver_master, not a tie cell"
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Port buffer, as on every other output. The ports were buffered before the chains existed.
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan chain $chain: [llength $order] flops"
}
