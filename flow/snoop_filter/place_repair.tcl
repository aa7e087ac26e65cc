# Timing repair of the placed top, with placement parasitics, then legalization
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file join [file dirname [info script]] fence_units.tcl]

# Slew, capacitance and fanout, then setup in two rounds, each legalized before the next reads the
# wires. The first round sizes buffers for places that the legalizer may not keep. Setup is repaired to
# 100 ps of margin, because the tree's variation and the routed wires cost the strip-to-strip paths
# 150 ps or more against placement (runs top-r4 and top-r5).
join_units
repair_design
foreach round {1 2} {
  repair_timing -setup -setup_margin 100 -repair_tns 100
  free_strays
  join_units
  repeaters_to_channel
  join_fences
  detailed_placement
  estimate_parasitics -placement
  report_worst_slack -max
  report_tns
}

optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
