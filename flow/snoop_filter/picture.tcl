# Picture of the top, placed or routed (PICTURE_STAGE)
set build [file normalize [file dirname [info script]]/../../build/flow_top]
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$lef
}
read_lef $build/slice/filter_slice.lef
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "placed"}]
read_def $build/$stage.def

# The grid hides the cells, so supply nets and the grid's own layers are left out.
save_image -resolution 0.25 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M7 false} -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
  $build/snoop_filter_$stage.png
