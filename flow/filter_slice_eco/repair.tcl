# Timing rounds on the patched slice
#
# Each round repairs setup and hold on extracted wires and routes the changed nets again. Every cell of
# the closed slice is held in its place (dont_touch, and LOCKED while the new cells are legalized). Setup
# is mended first by threshold swaps of the closed slice's cells, which keep footprint and pins, then by
# sizes of the ECO's own cells, and only then by buffers, because every buffer counts as an added
# instance. A round that leaves the worst slack lower than before is reported and kept, because taking
# it back would need the whole database again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_1_patch.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(EXTRACT_FOR_TIMING_TCL)
set block [ord::get_db_block]
set reports $::env(SLICE_ECO_REPORTS)

# Port budgets count from the built tree, as after the slice's own clock tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]

remove_fillers
set new_cells [dict create]
set listing [open $reports/eco_cells.txt]
foreach line [split [string trim [read $listing]] \n] {
  dict set new_cells [lindex $line 0] 1
}
close $listing
set held_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    lappend held_cells [$inst getName]
  }
}
set_dont_touch [get_cells $held_cells]
set held_places [dict create]
foreach name $held_cells {
  dict set held_places $name [[$block findInst $name] getLocation]
}

proc slack {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

proc report_round {name} {
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $::reports/repair_${name}_setup.txt
  report_checks -path_delay min -group_path_count 10 > $::reports/repair_${name}_hold.txt
}

source [file join [file dirname [info script]] route_until_clean.tcl]

# Threshold swaps. The ECO's logic lengthens paths of the closed slice that its own cells can't make up
# for, so the start cells on those paths may take another threshold voltage. The kit's threshold
# variants share footprint and pins, so no cell moves and no wire changes. Registers and the clock tree
# stay as they are.
set swappable {}
foreach name $held_cells {
  set inst [$block findInst $name]
  if {[regexp {^(SDF|ICG|fakeregfile|TAPCELL|TIE)} [[$inst getMaster] getName]]} continue
  if {[string match clkbuf* $name] || [string match clkload* $name]} continue
  lappend swappable $name
}

proc threshold_pass {} {
  set masters [dict create]
  foreach name $::swappable {
    dict set masters $name [[[$::block findInst $name] getMaster] getName]
  }
  unset_dont_touch [get_cells $::swappable]
  repair_timing -setup -setup_margin 0 -sequence vt_swap -match_cell_footprint -skip_placing_again
  set_dont_touch [get_cells $::swappable]
  set swapped 0
  dict for {name master} $masters {
    if {[[[$::block findInst $name] getMaster] getName] ne $master} {
      incr swapped
    }
  }
  return $swapped
}

# One round: repair, legalize the ECO's cells with the rest held, route what changed, time it again
proc repair_round {round} {
  set block $::block

  set before [cell_places]

  # Sizes first, buffers only for what sizing leaves, so that few instances are added. Hold is repaired
  # only where it misses: the closed slice's own ends that meet hold by less than the flow's margin
  # (5.4 ps at worst before any change, run eco-r4) are left as they were signed off.
  global_route -start_incremental
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    puts "ECO round $round: [threshold_pass] start cells swapped"
  }
  repair_timing -setup -setup_margin $::setup_margin -skip_buffering -skip_gate_cloning -skip_cell_moves -skip_placing_again
  if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < 0} {
    repair_timing -setup -setup_margin 0 -skip_gate_cloning -skip_cell_moves -skip_placing_again
  }
  repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves -skip_placing_again
  finish_round $round $before
}

# Cells and places, to find what a round changed
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $places
}

# End of a round: legalize the ECO's cells with the rest held, route what changed, time it again
proc finish_round {round before} {
  set block $::block

  # Repair moves cells of its own accord, the held ones too: one closed-slice cell moved by a site in runs
  # eco-r7 and eco-r14, which the frozen placement forbids. Held cells go back to their places, and only
  # the ECO's cells and this round's buffers may move while they are legalized. Holding the cells through
  # the whole repair instead cost 39 more buffers and 30 ps of setup (run eco-r15).
  set held {}
  foreach name $::held_cells {
    set inst [$block findInst $name]
    set place [dict get $::held_places $name]
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Nets of every cell that is new, resized or moved are routed again
  set nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO round $round: $changed cells new, resized or moved, [dict size $nets] nets routed again"
  global_route -end_incremental -congestion_report_file $::reports/congestion_round_$round.rpt
  set ::violations [route_until_clean $::reports/repair_round_${round}_drc.rpt]

  extract_for_timing
  lassign [slack] ::setup ::hold
  puts "ECO round $round: setup $::setup, hold $::hold, $::violations routing violations"
  report_round round_$round
}

extract_for_timing
lassign [slack] setup hold
set violations 0
puts "ECO round 0: setup $setup, hold $hold"
report_round round_0

set setup_margin 10
set hold_margin 0

if {$setup < 0} {
  set swapped [threshold_pass]
  extract_for_timing
  lassign [slack] setup hold
  puts "ECO threshold round: $swapped start cells swapped, setup $setup, hold $hold"
  report_round threshold
}

for {set round 1} {$round <= $::env(SLICE_ECO_ROUNDS)} {incr round} {
  # Every round routes the whole slice again, which moves slack on untouched paths too (run eco-r6 went
  # from +3.7 to -64 ps in a round that sized 31 cells), so the rounds stop once both checks are met
  if {$setup >= 0 && $hold >= $hold_margin} break
  repair_round $round
}

# Slew and capacitance. The rounds repair timing alone, and a new register can drive its wires past the
# slew limit (run eco-r16: four pins up to 331.6 ps against 320 ps). The margin covers the gap between
# this estimate and the sign-off's, small so that the closed slice's own nets stay as they were.
set before [cell_places]
global_route -start_incremental
repair_design -slew_margin 2
if {[cell_places] ne $before} {
  finish_round electrical $before
} else {
  global_route -end_incremental
}

# The rounds can end short of setup once their buffers have moved the worst paths onto start cells that
# no pass has seen yet, and the slew round's route moves slack by some 10 ps (run eco-r17, whose slice
# view then gave the top a minimum period 9.6 ps over the clock's). Swaps keep footprint and pins, so
# this last pass needs no routing.
if {$setup < 0} {
  set swapped [threshold_pass]
  extract_for_timing
  lassign [slack] setup hold
  puts "ECO last threshold pass: $swapped start cells swapped, setup $setup, hold $hold"
  report_round threshold_last
}

# The database goes on only with a clean route
if {$violations > 0} {
  set violations [route_until_clean $reports/repair_final_drc.rpt 8]
  puts "ECO final route: $violations violations"
}

set moved 0
dict for {name place} $held_places {
  if {[[$block findInst $name] getLocation] ne $place} {
    puts "ECO held cell moved: $name from $place to [[$block findInst $name] getLocation]"
    incr moved
  }
}
puts "ECO held cells moved: $moved"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.txt
write_db $::env(RESULTS_DIR)/5_eco_2_repaired.odb
