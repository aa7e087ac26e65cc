# snoop_filter, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock, asynchronous to clk
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 50 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# Variation: 5% on cells and nets, 10% on the snoop queue RAMs, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Scan enable low: the scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode low: the reset synchronizers drive the resets.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk fabric_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core*_req_valid core*_req_data[*] core*_snp_ready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {sys_snp_valid sys_snp_data[*] result_ready[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n fabric_rst_n scan_in[*]}]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core ports, north (0 to 3) and south (4 to 7)
set_input_delay {*}$outside -max 360 [get_ports {core*_req_valid core*_req_data[*] core*_snp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {core*_req_valid core*_req_data[*] core*_snp_ready}]
set_output_delay {*}$outside -max 360 [get_ports {core*_req_ready core*_snp_valid core*_snp_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {core*_req_ready core*_snp_valid core*_snp_data[*]}]

# System snoop port
set_input_delay {*}$outside -max 445 [get_ports {sys_snp_valid sys_snp_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {sys_snp_valid sys_snp_data[*]}]
set_output_delay {*}$outside -max 445 [get_ports sys_snp_ready]
set_output_delay {*}$outside -min 0 [get_ports sys_snp_ready]

# Result port
set_input_delay {*}$outside -max 445 [get_ports {result_ready[*]}]
set_input_delay {*}$outside -min 0 [get_ports {result_ready[*]}]
set_output_delay {*}$outside -max 445 [get_ports {result_valid[*] result_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {result_valid[*] result_data[*]}]

# Scan chains of the core domain (slice chains 0 to 15, top chains 16 to 18)
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set_input_delay {*}$outside -max 445 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 445 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# AHB-Lite register port
set fabric [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric -max 900 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 900 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Scan chain of the fabric domain
set_input_delay {*}$fabric -max 900 [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max 900 [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[19]}]

# Resets
# rst_n is asynchronous at the pin and enters only the core reset synchronizer and its copy in the fabric
# domain. Bound it to one core period so that both synchronizers see it within a cycle.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# A pin that is asynchronous to both clocks has no hold relation to either.
set_false_path -hold -from [get_ports rst_n]
# fabric_rst_n is asynchronous at the pin and enters only the fabric reset synchronizer and its copy in
# the core domain. The core period bounds it, as the copy there is the faster side.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports fabric_rst_n]
# A pin that is asynchronous to both clocks has no hold relation to either.
set_false_path -hold -from [get_ports fabric_rst_n]

# Clock crossings
# Every crossing is a handshake whose data stays still until the request has passed a two-flop
# synchronizer. Bounding each path to one core period keeps the data settled at least a cycle ahead of
# its capture.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fabric_clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks fabric_clk]
# The same handshake rule holds from the fabric domain into the core domain.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks clk]
# The clocks have no phase relation, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks clk]
