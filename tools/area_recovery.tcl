# Area back from paths with slack
#
# The repairs size every cell on the few ends that miss and leave the rest oversized. A setup repair
# that spends slack gives what lies beyond its margin back as area, and with a higher price of area per
# unit of period it takes the smaller of two cells that both meet the margin. Hold is repaired again
# after it, since smaller cells shorten some early paths. The settings go back to their defaults after
# each call, so later stages and the ECO repair run as before.
proc recover_area {setup_margin hold_margin} {
  set_opt_config -spend_slack 1 -area_per_period 10
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  set_opt_config -spend_slack 0 -area_per_period 1.2
}
