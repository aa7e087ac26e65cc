# Timing repair on the routed top, with extracted parasitics
#
# Each round sizes cells and adds hold buffers on the routed database, routes the changed nets again,
# extracts, and is taken back if it made timing worse. Fillers come out first and go back at the end.
#
# The repair's own rounds for limits are left out (-skip_design). They work to the repair's own margins,
# not Liberty's, so they aim at 6,800 to 8,200 pins where 3 to 38 broke a Liberty limit, and they took
# turns until they mended no more: 25 rounds and 1,700 cells in run clean3, 48 rounds and 4,073 cells in
# run rel1. The slew stage meets the Liberty limits instead (run top-r17).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

remove_fillers
repair_routed_timing -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
