# Placed slice as DEF, for the picture and the early sign-off
set build [file normalize [file dirname [info script]]/../../build/flow_slice]
read_db $build/results/asap7/filter_slice/base/3_place.odb
write_def $build/placed.def
