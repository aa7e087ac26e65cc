# Setup repair with the parasitics of the global routes
#
# The flow's own repair at this stage is left out (see the settings), so setup alone is repaired here,
# by sizing only. Most of the loss against placement is on the strip-to-strip wires, whose routes detour
# round the slices and whose repeaters were sized for straight wires. A repair that could also buffer
# added 12,782 buffers and left the worst path at -954 ps.
source [file join [file dirname [info script]] fence_units.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -repair_tns 100
free_strays
join_units
repeaters_to_channel
join_fences
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
