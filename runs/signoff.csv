name,figure,value
filter_slice,bench_lookups_per_kcycle,1000
filter_slice,bench_result_latency_cycles,5
filter_slice,bench_updates_per_kcycle,1000
filter_slice,cell_area_um2,3900.66
filter_slice,core_area_um2,14612.7
filter_slice,die_area_um2,15139.9
filter_slice,excepted_endpoints,0
filter_slice,exceptions,4
filter_slice,hold_slack_ns,0.009914
filter_slice,period_ns,0.8888
filter_slice,power_mw,114.623
filter_slice,setup_slack_ns,0.035449
filter_slice,synth_cells,24002
filter_slice,timed_endpoints,19588
filter_slice,wire_length_um,211499
filter_slice_eco,bench_lookups_per_kcycle,1000
filter_slice_eco,bench_result_latency_cycles,5
filter_slice_eco,bench_updates_per_kcycle,1000
filter_slice_eco,cell_area_um2,3957.01
filter_slice_eco,core_area_um2,14612.7
filter_slice_eco,die_area_um2,15139.9
filter_slice_eco,eco_instance_share,0.0194991
filter_slice_eco,excepted_endpoints,0
filter_slice_eco,exceptions,4
filter_slice_eco,hold_slack_ns,0.008973
filter_slice_eco,period_ns,0.8888
filter_slice_eco,power_mw,114.853
filter_slice_eco,setup_slack_ns,0.001455
filter_slice_eco,synth_cells,24003
filter_slice_eco,timed_endpoints,19652
filter_slice_eco,wire_length_um,229231
snoop_filter,bench_snoop_latency_cycles,9
snoop_filter,bench_system_snoops_per_kcycle_alone,1000
snoop_filter,bench_system_snoops_per_kcycle_busy_core_every_slice,1000
snoop_filter,bench_system_snoops_per_kcycle_busy_core_same_slice,889
snoop_filter,bench_system_snoops_per_kcycle_fill_held,199
snoop_filter,bench_system_snoops_per_kcycle_write_back_held,168
snoop_filter,bench_total_lookups_per_kcycle,3985
snoop_filter,cell_area_um2,9459.14
snoop_filter,core_area_um2,89230.8
snoop_filter,die_area_um2,90526.2
snoop_filter,excepted_endpoints,4004
snoop_filter,exceptions,20
snoop_filter,hold_slack_ns,0.008855
snoop_filter,max_delays_ns,10.8888
snoop_filter,period_ns,0.8888
snoop_filter,power_mw,505.21
snoop_filter,setup_slack_ns,0.033995
snoop_filter,synth_cells,41401
snoop_filter,timed_endpoints,51604
snoop_filter,wire_length_um,1.23172e+06
snoop_filter_eco,bench_snoop_latency_cycles,9
snoop_filter_eco,bench_system_snoops_per_kcycle_alone,1000
snoop_filter_eco,bench_system_snoops_per_kcycle_busy_core_every_slice,1000
snoop_filter_eco,bench_system_snoops_per_kcycle_busy_core_same_slice,889
snoop_filter_eco,bench_system_snoops_per_kcycle_fill_held,199
snoop_filter_eco,bench_system_snoops_per_kcycle_write_back_held,999
snoop_filter_eco,bench_total_lookups_per_kcycle,3985
snoop_filter_eco,cell_area_um2,9459.14
snoop_filter_eco,core_area_um2,89230.8
snoop_filter_eco,die_area_um2,90526.2
snoop_filter_eco,excepted_endpoints,4004
snoop_filter_eco,exceptions,20
snoop_filter_eco,hold_slack_ns,0.008855
snoop_filter_eco,max_delays_ns,10.8888
snoop_filter_eco,period_ns,0.8888
snoop_filter_eco,power_mw,506.133
snoop_filter_eco,setup_slack_ns,0.033995
snoop_filter_eco,synth_cells,41401
snoop_filter_eco,timed_endpoints,51604
snoop_filter_eco,wire_length_um,1.23172e+06
