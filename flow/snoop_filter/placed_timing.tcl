# Placed timing at SS with the sign-off derates, and congestion by a trial global route
set root [file normalize [file dirname [info script]]/../..]
set build $root/build/flow_top
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $build/reports/placed
file mkdir $reports

foreach vt {RVT LVT SLVT} {
  foreach lib [list SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $build/slice/filter_slice_slow.lib
read_db $build/results/asap7/snoop_filter/base/3_6_place_repaired.odb
read_sdc $root/constraints/snoop_filter/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Slack
report_tns > $reports/tns.txt
report_wns > $reports/wns.txt
report_worst_slack -max > $reports/worst_slack.txt
report_worst_slack -min >> $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay max -group_path_count 400 -format end > $reports/setup_ends.txt
report_checks -path_delay min -group_path_count 10 > $reports/hold_paths.txt
check_setup -verbose > $reports/check_setup.txt

# Failing endpoints by unit
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end \
  > $reports/setup_failing.txt
set units [dict create]
set file [open $reports/setup_failing.txt]
while {[gets $file line] >= 0} {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> endpoint]} continue
  set endpoint [string map {\\ ""} $endpoint]
  switch -regexp -matchvar match -- $endpoint {
    {^slices\[\d\]\.(crossbar|dispatch)\.} {set unit "[lindex $match 1]"}
    {^cores\[\d\]\.port\.snoop_output\.} {set unit "snoop output"}
    {^cores\[\d\]\.port\.} {set unit "core port"}
    {^(snoop_queue|register_block|core_registers)\.} {set unit [lindex $match 1]}
    {^slice_\d/} {set unit "slice pins"}
    {^[^./]+$} {set unit "output ports"}
    default {set unit other}
  }
  dict incr units $unit
}
close $file
set file [open $reports/setup_failing_units.txt w]
dict for {unit count} $units {
  puts $file [format "%-16s %5d" $unit $count]
}
puts $file [format "%-16s %5d" all [tcl::mathop::+ 0 {*}[dict values $units]]]
close $file

# Size
report_design_area > $reports/area.txt
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(\w+)$} $master -> threshold] && ![string match TAPCELL* $master]} {
    dict incr counts $threshold
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set file [open $reports/thresholds.txt w]
dict for {threshold count} $counts {
  puts $file [format "%-3s %6d %5.1f%%" $threshold $count [expr {100.0 * $count / $total}]]
}
puts $file [format "all %6d" $total]
close $file

# Congestion
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/congestion.rpt -verbose
