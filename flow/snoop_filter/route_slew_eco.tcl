# Slew repair on the routed top
#
# After the route ECO of run top-r12, about 60 pins in the strips still broke the slew limit at SS. Most
# sit at the end of two-pin wires of about 100 um on the crowded lower layers, driven by BUFx3 to BUFx5
# that placement sized for estimated wires. The route ECO's own design repair buffered 2,117 wires at
# once and could not route them, so this stage changes only those nets. Their drivers become BUFx12f,
# and a pin that still breaks the limit gets a BUFx12f of its own half way along its wire.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_route_margin_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] fence_units.tcl]
# Extraction for timing is the layout tool's own, so it comes from the tool bindings
source $::env(EXTRACT_FOR_TIMING_TCL)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc slew_violators {} {
  extract_for_timing
  with_output_to_variable report {report_check_types -max_slew -violators -digits 1}
  set pins {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc route_changes {} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_route_slew_eco.rpt
  detailed_route -output_drc $::env(REPORTS_DIR)/5_6_route_slew_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}

remove_fillers
set violators [slew_violators]
puts "slew ECO: [llength $violators] pins over the slew limit after the route ECO"

# Stronger drivers
global_route -start_incremental
set resized {}
foreach pin $violators {
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {$driver eq ""} continue
  set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
  if {[dict exists $resized [$inst getName]]} continue
  if {[regexp {^BUFx[0-9a-z]+_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    $inst swapMaster [$db findMaster BUFx12f_ASAP7_75t_$vt]
    dict set resized [$inst getName] 1
  }
}
puts "slew ECO: [dict size $resized] drivers resized to BUFx12f"
join_fences
detailed_placement
route_changes

# A buffer half way along each wire that still breaks the limit
set violators [slew_violators]
puts "slew ECO: [llength $violators] pins over the slew limit after resizing"
global_route -start_incremental
set inserted 0
foreach pin $violators {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {$driver eq ""} continue

  # A driver's own pin over the limit gets one buffer for all of its loads, the others one for themselves
  if {[get_full_name $driver] eq [get_full_name [get_pins $pin]]} {
    set loads [get_pins -of_objects $net -filter "direction == input"]
  } else {
    set loads [get_pins $pin]
  }
  if {[llength $loads] == 0} continue
  set from [[$block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
  set x 0.0
  set y 0.0
  foreach load $loads {
    set to [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation]
    set x [expr {$x + [lindex $to 0]}]
    set y [expr {$y + [lindex $to 1]}]
  }
  set x [expr {([lindex $from 0] + $x / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {([lindex $from 1] + $y / [llength $loads]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins $loads -location [list $x $y] \
    -buffer_name slew_eco -net_name slew_eco
  incr inserted
}
puts "slew ECO: $inserted buffers inserted"
join_fences
detailed_placement
route_changes

set violators [slew_violators]
puts "slew ECO: [llength $violators] pins over the slew limit at the end"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_6_route_slew_eco.odb
