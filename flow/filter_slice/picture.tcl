# Picture of the slice, placed or routed (PICTURE_STAGE)
set build [file normalize [file dirname [info script]]/../../build/flow_slice]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$lef
}
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_def $build/$stage.def

save_image -resolution 0.05 $build/filter_slice_$stage.png
