# Placed top as DEF, for the picture, the floorplan check and the early sign-off
set build [file normalize [file dirname [info script]]/../../build/flow_top]
read_db $build/results/asap7/snoop_filter/base/3_6_place_repaired.odb
write_def $build/placed.def
