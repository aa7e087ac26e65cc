# Setup margin on the routed top, after the route ECO
#
# The sign-off extraction read the top of run top-r13 about 10 ps slower than the flow's own (-9.3 ps
# against +0.5 ps on a strip-to-strip path), and its hold from the system snoop inputs 13 ps worse
# (-3.0 ps against +10 ps). The port budgets count from the mean clock arrival, which the flow last took
# from estimated wires after the tree, so the constraints are read again on extracted wires here. The
# repair then aims at 20 ps of setup slack. Rounds for limits alone ran over half an hour without a gain
# that sign-off sees, so this repair leaves them out, and the slew stage after it meets them. Rounds
# that lose slack or break a limit are taken back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_route_eco.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# Port budgets from the mean arrival on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

remove_fillers
repair_routed_timing -setup_margin 20 -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_design -rounds 3 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_5_route_margin_eco.odb
