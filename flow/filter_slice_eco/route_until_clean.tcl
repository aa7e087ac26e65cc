# Detailed route after an edit, then again for the nets left with violations
#
# A detailed route over the wires that are there repairs around them, which on the patched slice took
# minutes a call and stalled with thousands of violations (7,172 in run eco-r1, 2,993 after the last
# round of run eco-r2, whose extraction then refused the layout). Every signal wire is therefore taken
# off first and the whole slice is routed again along the global route's guides, which keeps every cell
# where it is and took seconds in the slice's own flow. Each further call takes the wires off every net
# in the last report, global route included, so that those nets and their neighbours are routed afresh.
# It stops when the route is clean or two calls in a row find no fewer violations than the best so far.
proc violation_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

proc route_until_clean {report {calls 4}} {
  set block [ord::get_db_block]
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set violations [violation_count $report]
  puts "ECO route, call 1: $cleared nets routed afresh, $violations violations"
  set best $violations
  set stalled 0
  for {set call 2} {$call <= $calls && $violations > 0} {incr call} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets [dict create]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      dict set nets $name 1
    }

    global_route -start_incremental
    set cleared 0
    foreach name [dict keys $nets] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

    set violations [violation_count $report]
    puts "ECO route, call $call: $cleared nets routed afresh, $violations violations"
    if {$violations < $best} {
      set best $violations
      set stalled 0
    } elseif {[incr stalled] >= 2} {
      break
    }
  }
  return $violations
}
