# Timing repair on the routed top, with extracted parasitics
#
# Each round sizes cells and adds hold buffers on the routed database, routes the changed nets again,
# extracts, and is taken back if it made timing worse. Fillers come out first and go back at the end.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

remove_fillers
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
