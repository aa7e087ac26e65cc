# snoop_filter layout settings, by stage

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW_DIR)/../..)
SLICE_VIEW_DIR = $(TOP_ROOT)/build/flow_top/slice

# Design and platform
export PLATFORM = asap7
export DESIGN_NAME = snoop_filter
export DESIGN_NICKNAME = snoop_filter
export ASAP7_USE_VT = RVT LVT SLVT
export NUM_CORES ?= 4

# Netlist and constraints
export VERILOG_FILES = $(TOP_ROOT)/rtl/sf_pkg.sv $(wildcard $(TOP_ROOT)/rtl/lib/sf_*.sv) $(wildcard $(TOP_ROOT)/rtl/top/*.sv)
export SYNTH_NETLIST_FILES ?= $(TOP_ROOT)/build/flow_top/synth/snoop_filter.v
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export TOP_CONSTRAINTS = $(TOP_ROOT)/constraints/snoop_filter

# Corners. The slice's timing views are written one corner at a time from its own database.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEW_DIR)/filter_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEW_DIR)/filter_slice_fast.lib

# Slices and snoop queue RAMs
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef $(SLICE_VIEW_DIR)/filter_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib $(SLICE_VIEW_DIR)/filter_slice_slow.lib
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out of repair, as in the slice
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan: a fixed outline of 294.624 x 307.26 um
#
# West to east: the core's 1.08 um edge and the 1.08 um halo, slices 0 and 2 (127.44 um), a 10.8 um
# channel, slices 1 and 3, and the east strip, 294.624 um in all. The east strip is the halo, a 10.8 um
# band of queue logic beside the snoop queue RAMs, their halo, the 8.36 um RAMs, 4.32 um for the port
# wires past them and the core's edge. That is 26.72 um, or 26.784 um on the site grid.
#
# North to south: a 29.43 um strip, slices 0 and 1 (118.8 um), the channel, slices 2 and 3, and a
# 29.43 um strip, 307.26 um in all. Fences are filled to TOP_FENCE_DENSITY. A core port with its snoop
# output takes about 440 um2 of cells over 60.4 um of width, or 54 rows (14.58 um), and a crossbar about
# 570 um2 over 97.2 um, or 44 rows (11.88 um). With the core's edge, three free rows and the slices' halo
# that makes 29.43 um. At a density of 0.6 the strip closes at 24.84 um, but a trial global route then
# overflows all along the strips, where the snoops and results run from the east strip.
export DIE_AREA = 0 0 294.624 307.26
export CORE_AREA = 1.08 1.08 293.544 306.18
export TOP_WEST_MARGIN = 2.16
export TOP_CHANNEL = 10.8
export TOP_STRIP = 29.43
export TOP_FENCE_DENSITY = 0.5
export TOP_CROSSBAR_WIDTH = 118.8
export TOP_FENCE_GAP = 5.4
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/filter_slice/scan_swap.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# Scan: the slices' chains pass through the top untouched
export TOP_CORE_SCAN_CHAINS = 16 17 18
export TOP_FABRIC_SCAN_CHAINS = 19

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# Clock tree
#
# The tree is built from the repaired placement with the snoop queue RAM clock pins off their gates. The
# slices' clock pins sit on the tree at the insertion delay that their timing views give. Timing is
# repaired only after the constraints are read again, so that the port budgets count from the built
# tree. The flow clears SDC_FILE before then, so the hook finds it as TOP_FLOW_SDC.
# The tree's skew bound is an option of the layout tool alone and is set with its bindings in tools/.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/ram_clocks_off.tcl
export TOP_SLICE_INSERTION_SLOW = $(SLICE_VIEW_DIR)/filter_slice_slow.insertion
export TOP_SLICE_INSERTION_FAST = $(SLICE_VIEW_DIR)/filter_slice_fast.insertion
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_FLOW_SDC = $(TOP_FLOW_DIR)/flow.sdc

# Timing repair, at both corners in every stage
export HOLD_SLACK_MARGIN = 10

# Routing, M2 to M7, with the layer capacities of route_layers.tcl
#
# The flow's repair after global routing is left out. With routed parasitics it took the wires that
# detour round the slices for long wires and inserted 32,485 buffers, which the strips could not hold.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/route_repair.tcl
export DETAILED_ROUTE_END_ITERATION = 30

# Final report and GDS, with the routed slice's own GDS merged in
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
export ADDITIONAL_GDS = $(TOP_ROOT)/build/flow_slice/results/asap7/filter_slice/base/6_final.gds
