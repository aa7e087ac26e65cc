# Placed timing at SS with the sign-off derates, and congestion by a trial global route
set root [file normalize [file dirname [info script]]/../..]
set build $root/build/flow_slice
set platform $::env(FLOW_HOME)/platforms/asap7
set reports $build/reports/placed
file mkdir $reports

foreach threshold {R L SL} {
  set vt [string map {R RVT L LVT SL SLVT} $threshold]
  foreach lib [list SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz \
    SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $build/results/asap7/filter_slice/base/3_place.odb
read_sdc $root/constraints/filter_slice/func.sdc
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

# Worst path into each pipeline stage
set stages {
  stage_a {table_unit.stage_a_* table_unit.slot_*}
  stage_b {assembly.stage_c_*}
  result {results.*}
}
foreach {stage patterns} $stages {
  set ends [get_cells -quiet $patterns]
  if {[llength $ends] == 0} {
    puts "no registers match $patterns"
    continue
  }
  report_checks -path_delay max -to $ends -fields {slew cap fanout} > $reports/setup_$stage.txt
}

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
# The router writes its report only when it finds overflow, so an old one is removed first.
file delete -force $reports/congestion.rpt
set_global_routing_layer_adjustment M2-M6 0.25
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -allow_congestion -congestion_iterations 10 -congestion_report_file $reports/congestion.rpt -verbose
