# Timing rounds on the patched slice
#
# Each round repairs setup and hold on extracted wires and routes the changed nets again. Every cell of
# the closed slice is held as it is (dont_touch, and LOCKED while the new cells are legalized), so the
# rounds size only the ECO's own cells and add buffers. A round that leaves the worst slack lower than
# before is reported and kept, because taking it back would need the whole database again.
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

proc slack {} {
  list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}

source [file join [file dirname [info script]] route_until_clean.tcl]

extract_for_timing
lassign [slack] setup hold
puts "ECO round 0: setup $setup, hold $hold"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/repair_round_0_setup.txt
report_checks -path_delay min -group_path_count 10 > $reports/repair_round_0_hold.txt

set setup_margin 10
set hold_margin $::env(HOLD_SLACK_MARGIN)
for {set round 1} {$round <= $::env(SLICE_ECO_ROUNDS)} {incr round} {
  if {$setup >= $setup_margin && $hold >= $hold_margin} break

  # Cells and places before the round
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Only the ECO's cells and this round's buffers may move
  set held {}
  foreach name $held_cells {
    set inst [$block findInst $name]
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
  global_route -end_incremental -congestion_report_file $reports/congestion_round_$round.rpt
  route_until_clean $reports/repair_round_${round}_drc.rpt

  extract_for_timing
  lassign [slack] setup hold
  puts "ECO round $round: setup $setup, hold $hold"
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports/repair_round_${round}_setup.txt
  report_checks -path_delay min -group_path_count 10 > $reports/repair_round_${round}_hold.txt
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.txt
write_db $::env(RESULTS_DIR)/5_eco_2_repaired.odb
