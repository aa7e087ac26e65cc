# Area back from paths with slack
#
# The repair on global routes sizes every cell for the few ends that miss. Cells on paths with slack are
# taken down again, keeping 10 ps of setup in hand for detailed routing, and the guides are written
# again for the cells that moved.
global_route -start_incremental
source $::env(AREA_RECOVERY_TCL)
recover_area 10 $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_area_recovery.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
