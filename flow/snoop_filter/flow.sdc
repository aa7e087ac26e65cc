# Layout constraints of the top
#
# Sign-off holds scan_en and test_mode by case analysis in each mode. The layout reads the functional
# constraints with both left free, so that scan_en and the reset bypass behind test_mode get buffer
# trees and the shift paths get hold repair. With both held at 0, the flow never repaired either net:
# scan_en drove 12,360 pins from its port, and the core reset's bypass 550 pins from one inverter, whose
# slew cost three core-input paths up to 158 ps of setup time at SS (run top-s1).
source $::env(TOP_CONSTRAINTS)/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]

# With test_mode free, each reset pin also reaches the registers straight through its synchronizer's
# bypass gate. That path exists only in test mode, where the resets are held still, so it is left out
# here. The functional path through the synchronizer keeps its bound.
set_false_path -from [get_ports {rst_n fabric_rst_n}] \
  -through [get_pins -of_objects [get_cells *bypass_gate] -filter "direction == output"]

# Flat timing counts the port budgets from the mean clock arrival over the registers of both levels,
# which lies 7.6 ps before the top's own at FF (run flat-2). The input ports' hold paths, which the top's
# sign-off passed by 2.1 ps, then missed by up to 5.6 ps. The layout holds them 10 ps beyond the budget.
set_input_delay {*}$outside -min -10 \
  [get_ports {core*_req_valid core*_req_data[*] core*_snp_ready sys_snp_valid sys_snp_data[*] result_ready[*]}]
set_input_delay {*}$outside -min -10 $core_scan_in
