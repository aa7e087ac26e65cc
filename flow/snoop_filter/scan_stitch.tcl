# Scan chains of the top's own flops, stitched by location after global placement
#
# Each chain holds one clock domain, so no lockup latch is needed: the core-domain flops share
# TOP_CORE_SCAN_CHAINS and the fabric-domain flops take TOP_FABRIC_SCAN_CHAINS. The flops of a domain are
# ordered by their angle around the middle of the die, starting due east where the scan pins are, and
# cut into sectors of equal length. A chain runs out over every other flop of its sector and back over
# the rest, so that both its ends lie at the eastern end of the sector. The slices' chains pass through
# the top untouched.

set block [ord::get_db_block]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set pi [expr {acos(-1)}]

# The clock port behind a flop, through any buffers or inverters on the way
proc clock_source {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set domains [dict create clk {} fabric_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $source]} {
    utl::error FLW 971 "can't trace the clock of [$inst getName] to clk or fabric_clk"
  }
  lassign [$inst getLocation] x y
  set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
  if {$angle < 0} {
    set angle [expr {$angle + 2 * $pi}]
  }
  dict lappend domains $source [list $inst $angle $x]
}

# A chain must not end on a synchronizer's first stage, where the crossing check expects the capture.
proc synchronizer_first_stage {flop} {
  string match *first_stage* [[lindex $flop 0] getName]
}

# Scan input port's net, made if the port is still unconnected
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 972 "the top has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Last flop to the scan output, through an AND gate with scan_en in place of the tie cell that held it
# low, and a port buffer
proc drive_scan_out {chain net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 973 "nothing drives scan_out\[$chain\]"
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
      utl::error FLW 974 "scan_out\[$chain\] is buffered from [[$tie getInst] getName], not a tie cell"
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
    utl::error FLW 975 "scan_out\[$chain\] is driven by $driver_master, not a tie cell"
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$gate findITerm Y] connect $gated
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  # Port buffer, as on every other output, since the ports were buffered before the chains existed
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

foreach {clock chains} [list clk $::env(TOP_CORE_SCAN_CHAINS) fabric_clk $::env(TOP_FABRIC_SCAN_CHAINS)] {
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  if {[llength $flops] < [llength $chains]} {
    utl::error FLW 976 "$clock has [llength $flops] flops for [llength $chains] chains"
  }
  set per_chain [expr {([llength $flops] + [llength $chains] - 1) / [llength $chains]}]

  foreach chain $chains {
    set sector [lrange $flops 0 [expr {$per_chain - 1}]]
    set flops [lrange $flops $per_chain end]
    if {[lindex $sector 0 2] < [lindex $sector end 2]} {
      set sector [lreverse $sector]
    }

    set out {}
    set back {}
    foreach {first second} $sector {
      lappend out $first
      if {$second ne ""} {
        lappend back $second
      }
    }
    set order [concat $out [lreverse $back]]

    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [synchronizer_first_stage [lindex $order $last]]} {
      incr last -1
    }
    if {$last < [llength $order] - 1} {
      set order [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
        [list [lindex $order $last]]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]"]
        $output connect $previous
      }
    }
    drive_scan_out $chain $previous
    puts "scan chain $chain ($clock): [llength $order] flops"
  }
}
