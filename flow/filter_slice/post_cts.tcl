# Tag RAM clocks back on their gates
set block [ord::get_db_block]
foreach {inst_name pin net_name} $::ram_clock_pins {
  [[$block findInst $inst_name] findITerm $pin] connect [$block findNet $net_name]
}
puts "tag RAM clocks: [expr {[llength $::ram_clock_pins] / 3}] pins back on their gates"

# A RAM clock pin loads its gate with 25 fF. The gate that synthesis chose (ICGx1) then gives 286 ps of
# slew and 200 ps of delay at SS, which breaks the clock slew limit and asks for five hold buffers on every
# RAM input. Each RAM's gates become ICGx5 in SLVT, which gives 45 ps and 50 ps.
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
read_sdc $::env(SLICE_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose

# Area back from paths with slack, keeping 20 ps of setup in hand for the longer wires of global route
estimate_parasitics -placement
source $::env(AREA_RECOVERY_TCL)
recover_area 20 $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
