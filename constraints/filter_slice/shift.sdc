# filter_slice, scan shift mode (ps, fF)

# Core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation: 5% on cells and nets, 10% on the tag RAMs, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Scan enable high: every flop shifts, every clock gate is open and the RAM enables are held low.
set_case_analysis 1 [get_ports scan_en]
# Test mode high, as the top holds it through shift.
set_case_analysis 1 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lk_valid lk_data[*] up_valid up_data[*] rs_ready rst_n scan_in[*]}]
set_load 5 [all_outputs]

# Port budgets, as in functional mode
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Lookup port
set_input_delay {*}$outside -max 560 [get_ports {lk_valid lk_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {lk_valid lk_data[*]}]
set_output_delay {*}$outside -max 560 [get_ports lk_ready]
set_output_delay {*}$outside -min 0 [get_ports lk_ready]

# Update port
set_input_delay {*}$outside -max 560 [get_ports {up_valid up_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {up_valid up_data[*]}]
set_output_delay {*}$outside -max 560 [get_ports up_ready]
set_output_delay {*}$outside -min 0 [get_ports up_ready]

# Result port
set_input_delay {*}$outside -max 560 [get_ports rs_ready]
set_input_delay {*}$outside -min 0 [get_ports rs_ready]
set_output_delay {*}$outside -max 560 [get_ports {rs_valid rs_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {rs_valid rs_data[*]}]

# Credit return
set_output_delay {*}$outside -max 560 [get_ports credit_valid]
set_output_delay {*}$outside -min 0 [get_ports credit_valid]

# Reset, from the top's synchronizer
set_input_delay {*}$outside -max 560 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max 560 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
