set block [ord::get_db_block]
source [file join [file dirname [info script]] fence_units.tcl]

# Channel fence back, with the tree's buffers that lie in it
set channel [odb::dbRegion_create $block channel]
$channel setRegionType INCLUSIVE
foreach box $::channel_boxes {
  odb::dbBox_create $channel {*}$box
}
set channel_group [odb::dbGroup_create $channel channel]
foreach name $::channel_cells {
  $channel_group addInst [$block findInst $name]
}
join_fences

# Snoop queue RAM clocks back on their gates
foreach {inst_name pin net_name} $::ram_clock_pins {
  [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
}
puts "snoop queue RAM clocks: [expr {[llength $::ram_clock_pins] / 3}] pins back on their gates"

# The RAM clock gates become ICGx5 in SLVT, as in the slice, because an ICGx1 driving a 25 fF RAM clock
# pin breaks the clock slew limit at SS.
set ram_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
foreach {inst_name pin net_name} $::ram_clock_pins {
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getInst] swapMaster $ram_gate
    }
  }
}

# Slice clock pins delayed to the top's flops
#
# The tree sets each slice's clock pin by the insertion delay of the slice's timing view, whose clock tree
# path ends at the latest sink, a RAM clock pin behind its gate. The slice's flops then see the clock about
# 50 ps (SS) and 25 ps (FF) before the top's (run top-c3). Each slice pin therefore gets buffers of its own
# until the mean arrival at the slice's flops, as the view step measured it, meets that at the top's flops.
# The two are compared at the slow corner's late arrival and the fast corner's early one, and their mean
# offset is brought nearest to zero, because a buffer adds about twice as much at SS as at FF. The buffer
# that drives a slice pin keeps its slew within that of the top's flops.
foreach {corner edge} {SLOW late FAST early} {
  set figures [open $::env(TOP_SLICE_INSERTION_$corner)]
  set ::slice_insertion($corner) [dict get [read $figures] $edge]
  close $figures
}

estimate_parasitics -placement
set late 0.0
set early 0.0
set slew_limit 0.0
set flops 0
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
  if {[get_property [get_cells -of_objects $pin] ref_name] in {filter_slice fakeregfile_64x64}} continue
  set late [expr {$late + [get_property $pin arrival_max_rise]}]
  set early [expr {$early + [get_property $pin arrival_min_rise]}]
  set slew_limit [expr {max($slew_limit, [get_property $pin slew_max_rise])}]
  incr flops
}
set ::top_late [expr {$late / $flops}]
set ::top_early [expr {$early / $flops}]
puts [format "top flops: %d, mean clock arrival %.1f ps (SS, late) and %.1f ps (FF, early), slew up to %.1f ps" \
  $flops $::top_late $::top_early $slew_limit]

proc slice_offset {slice} {
  estimate_parasitics -placement
  set pin [get_pins $slice/clk]
  expr {([get_property $pin arrival_max_rise] + $::slice_insertion(SLOW) - $::top_late
    + [get_property $pin arrival_min_rise] + $::slice_insertion(FAST) - $::top_early) / 2.0}
}

proc pin_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
}

set delay_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "filter_slice"} continue
  set slice [$inst getName]
  set clock_pin [$inst findITerm clk]
  set before [slice_offset $slice]
  set offset $before
  set added {}
  while {$offset < -3.0 && [llength $added] < 4} {
    lassign [[pin_driver $clock_pin] getLocation] x y
    insert_buffer -buffer_cell [lindex $delay_cells end] -load_pins [get_pins $slice/clk] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${slice}_clock_delay -net_name ${slice}_clock_delay
    set buffer [pin_driver $clock_pin]

    # Size with the smallest offset within the slew limit
    set best ""
    foreach cell $delay_cells {
      $buffer swapMaster [$db findMaster $cell]
      set trial [slice_offset $slice]
      if {[get_property [get_pins $slice/clk] slew_max_rise] > $slew_limit} continue
      if {$best eq "" || abs($trial) < abs($best)} {
        set best $trial
        set best_cell $cell
      }
    }

    # A buffer that brings the offset no nearer to zero is taken out again
    if {$best eq "" || abs($best) >= abs($offset)} {
      set input [$buffer findITerm A]
      set source_net [$input getNet]
      set buffer_net [$clock_pin getNet]
      $clock_pin disconnect
      $input disconnect
      $clock_pin connect $source_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $buffer_net
      break
    }
    $buffer swapMaster [$db findMaster $best_cell]
    set_dont_touch [get_cells [$buffer getName]]
    lappend added $best_cell
    set offset $best
  }
  puts [format "%s clock pin: %+.1f ps from the top's flops before, %+.1f ps after, buffers added: %s" $slice \
    $before [slice_offset $slice] [expr {$added eq "" ? "none" : [join $added]}]]
}

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners, legalized with the units kept in their fences
repair_timing_helper
free_strays
join_units
repeaters_to_channel
join_fences
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
