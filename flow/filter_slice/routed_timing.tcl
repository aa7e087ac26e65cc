# Routed timing of one mode at one corner, from the extracted parasitics and the sign-off constraints
set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set process [dict get {slow SS fast FF} $corner]
set root [file normalize [file dirname [info script]]/../..]
set reports $root/build/flow_slice/reports/routed
if {[info exists ::env(TIMING_REPORTS)]} {
  set reports $::env(TIMING_REPORTS)
}
file mkdir $reports

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
read_db $::env(SLICE_FINAL_DB)
read_spef $::env(SLICE_SPEF)

set ::clock_tree_built 1
read_sdc $root/constraints/filter_slice/$mode.sdc
set prefix $reports/${mode}_$corner

# Slack
report_worst_slack -max > $prefix.slack.txt
report_worst_slack -min >> $prefix.slack.txt
report_tns >> $prefix.slack.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $prefix.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} > $prefix.hold.txt

# Slew, capacitance, fanout and skew
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.electrical.txt
report_clock_skew > $prefix.skew.txt
