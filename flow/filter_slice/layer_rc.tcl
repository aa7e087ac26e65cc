# Layer and wire RC of the slice
source $::env(PLATFORM_DIR)/setRC.tcl

# The platform's clock estimate (51 ohm/um) is far above the M5 and M6 wires that the tree is routed on,
# and it makes the tree deep and slow. Clock wires are estimated as M5 instead.
set_wire_rc -clock -layer M5
