# Timing view of the slice at one corner
#
# Run once per corner, each in a session of its own: with both corners loaded, the fast view would take
# the slow clock-to-output and hide hold misses at the top. The constraints come without their
# set_driving_cell lines, which would otherwise add the port driver's delay to every arc, and without
# the case analysis of scan_en and test_mode, so that the view also carries the arcs to scan_out that
# the top's shift mode times.

set corner $::env(VIEW_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set process [dict get {slow SS typical TT fast FF} $corner]

foreach vt {RVT LVT SLVT} {
  foreach lib [glob $lib_dir/asap7sc7p5t_*_${vt}_${process}_nldm_*.lib*] {
    # The kit also ships a later SIMPLE RVT FF library, which the flow and sign-off don't read
    if {[string match *_250407.lib* $lib]} {
      continue
    }
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeregfile_64x64.lib

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_64x64.lef} {
  read_lef $lef_dir/$lef
}
read_def $::env(SLICE_SOURCE_DEF)
read_sdc $::env(SLICE_VIEW_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A routed slice brings its tree and extracted wires; a placed one is timed with an ideal clock
if {[info exists ::env(SLICE_SPEF)] && $::env(SLICE_SPEF) ne ""} {
  read_spef $::env(SLICE_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_$corner -cell_name $name $::env(SLICE_LIB)
puts "timing view of $name at the $corner corner written to $::env(SLICE_LIB)"

# Mean clock arrival at the flops, for the top's tree
#
# The view's clock tree paths end at the earliest and the latest sink, and the latest is a RAM clock pin
# behind its gate, so neither gives the arrival at the flops that the top must balance against.
if {[info exists ::env(SLICE_INSERTION)] && $::env(SLICE_INSERTION) ne ""} {
  set early 0.0
  set late 0.0
  set flops 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeregfile_64x64"} continue
    set early [expr {$early + [get_property $pin arrival_min_rise]}]
    set late [expr {$late + [get_property $pin arrival_max_rise]}]
    incr flops
  }
  if {$flops == 0} {
    utl::error FLW 945 "$name has no flops on its clock"
  }
  set file [open $::env(SLICE_INSERTION) w]
  puts $file [format "early %.2f late %.2f flops %d" [expr {$early / $flops}] [expr {$late / $flops}] $flops]
  close $file
  puts [format "mean clock arrival at the %d flops of %s: %.2f ps early, %.2f ps late" $flops $name \
    [expr {$early / $flops}] [expr {$late / $flops}]]
}
