# Layout constraints of the slice
#
# Sign-off holds scan_en and test_mode by case analysis in each mode. The layout reads the functional
# constraints with both left free, so that scan_en gets a buffer tree and the shift paths get hold
# repair.
source $::env(SLICE_CONSTRAINTS)/func.sdc
unset_case_analysis [get_ports {scan_en test_mode}]
