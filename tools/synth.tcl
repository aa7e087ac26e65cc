# Synthesis of one level: gatesyn tools/synth.tcl LEVEL SDC NETLIST RTL...
lassign $argv level sdc netlist
set sources [lrange $argv 3 end]
set output_dir [file dirname $netlist]
file mkdir $output_dir

set_thread_count 4

# Libraries: SS, all three thresholds
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeregfile_64x64.lib

# Layout estimate from the cells' and RAM's LEF
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef $lef_dir/fakeregfile_64x64.lef

# Cells kept out. DFFHQx4 is barred so that every flop maps to DFFHQN, which the layout flow swaps for
# SDFH; the rest follow the platform's list.
set_dont_use {DFFHQx4_ASAP7_75t_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers and polarity as written, so that register names and values match the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Resets
if {$level eq "snoop_filter"} {
  set_reset_inputs {rst_n fabric_rst_n}
} else {
  set_reset_inputs rst_n
}

# The per-core tag compare stays a module of its own, so that the layout can keep each one in the
# logic strip beside its RAMs by name.
if {$level eq "filter_slice"} {
  set_keep_hierarchy -ports slice_core_compare
}

# Sources; the top takes the slice as a hardened block
if {$level eq "snoop_filter"} {
  read_rtl -blackbox filter_slice
}
read_rtl -top $level {*}$sources

read_sdc -read_dir /opt/signoff $sdc
synthesize -effort medium
report_results > $output_dir/$level.results.txt
report_cell_usage -flat > $output_dir/$level.cells.txt
report_checks -path_count 20 > $output_dir/$level.paths.txt
write_netlist -flat -paths $netlist
