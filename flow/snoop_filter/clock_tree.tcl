# Clock tree stage of the top, from the repaired placement
#
# The flow's own clock tree step reads 3_place.odb. The repaired database is loaded first, and the step
# then keeps it, since a loaded design is not read again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repaired.odb 3_place.sdc
source $::env(SCRIPTS_DIR)/cts.tcl
