# Timing view of the routed top at one corner, with the slices as cells of their own views

set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]

# The platform's own cell libraries of the corner, by name, since a glob also finds the flip-flops
# without layout and a second copy of one library
foreach vt {RVT LVT SLVT} {
  foreach lib [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      OA_${vt}_${process}_nldm_211120.lib.gz SEQ_${vt}_${process}_nldm_220123.lib \
      SIMPLE_${vt}_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib
read_liberty $::env(TOP_SLICE_LIB)

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$lef
}
read_lef $::env(TOP_SLICE_LEF)
read_def $::env(TOP_SOURCE_DEF)

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(TOP_SPEF)

# The port delays take the mean arrival of the built tree as their reference, which the constraints
# measure only once they are told that the tree exists and the wires are read.
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]

# Summary
report_worst_slack -max
report_worst_slack -min

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(TOP_LIB)
puts "timing view of $name at the $corner corner written to $::env(TOP_LIB)"
