# Snoop queue RAM clocks back on their gates
set block [ord::get_db_block]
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

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Setup and hold at both corners, legalized with the units kept in their fences
source [file join [file dirname [info script]] fence_units.tcl]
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
