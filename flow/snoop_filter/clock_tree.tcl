# Clock tree stage of the top, from the repaired placement
#
# The flow's own clock tree step reads 3_place.odb. The repaired database is loaded first, and the step
# then keeps it, since a loaded design is not read again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repaired.odb 3_place.sdc

# Channel fence lifted while the tree is built
#
# The channels take repeaters only and the slices have no rows, so with the fence in place the tree's
# first branch, whose place is where the channels cross, went to the south strip. The north half of the
# tree then hung off a 250 um trunk, and the south slices' clock pins came out 40 to 60 ps early (run
# top-c2). post_cts.tcl puts the fence back.
set block [ord::get_db_block]
set channel [$block findRegion channel]
set channel_group [lindex [$channel getGroups] 0]
set ::channel_boxes [lmap box [$channel getBoundaries] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set ::channel_cells [lmap inst [$channel_group getInsts] {$inst getName}]
odb::dbGroup_destroy $channel_group
odb::dbRegion_destroy $channel

source $::env(SCRIPTS_DIR)/cts.tcl
