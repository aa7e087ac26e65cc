# filter_slice, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Variation: 5% on cells and nets, 10% on the tag RAMs, whose Liberty is typical only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Scan enable low: the scan flops take their functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode low: only scan shift raises it.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {lk_valid lk_data[*] up_valid up_data[*] rs_ready rst_n scan_in[*]}]
set_load 5 [all_outputs]

# Port budgets
#
# Every slice port meets a register of the top's crossbar, dispatch or credit logic, up to about 500 um
# away. With repeaters on M7 (12.5 ohm and 0.147 fF per um in the platform's figures) that wire costs
# about 0.5 ps/um at SS, so the hop takes some 300 ps with clock to output and the 5% derate, and the top
# may need up to 260 ps more for the arbiter or pop logic behind lk_ready and rs_valid. The top therefore
# keeps 560 ps at every port but the reset. The slice registers each port with at most a buffer, so its side
# needs about 150 ps of the 888.8 - 25 - 560 = 303.8 ps left. Minimum delays are 0, so hold at the pins is
# covered inside the slice.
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
#
# rst_n gates lk_ready and up_ready, so that no port takes a transfer at an edge that samples it low. That
# path runs from the top's reset register through the slice to the crossbar register behind each ready
# within one cycle, so the reset's budget and the 560 ps kept at the ready pins share one period, leaving
# 888.8 - 25 - 560 = 303.8 ps for the reset's hop to the pin and the slice's part. The hop gets 150 ps
# (clock to output and about 200 um of repeated wire). The slice keeps 153.8 ps for the derate on its own
# clock tree, about 35 ps at SS, and for its input buffer, the gate and its output buffer, about 65 ps.
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan chains
set_input_delay {*}$outside -max 560 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 560 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
