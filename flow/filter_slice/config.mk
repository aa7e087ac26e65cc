# filter_slice layout settings, by stage

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SLICE_ROOT := $(abspath $(SLICE_FLOW_DIR)/../..)

# Design and platform
export PLATFORM = asap7
export DESIGN_NAME = filter_slice
export DESIGN_NICKNAME = filter_slice
export ASAP7_USE_VT = RVT LVT SLVT
export NUM_CORES ?= 4

# Netlist and constraints. Layout reads the functional constraints with the scan controls left free.
export VERILOG_FILES = $(SLICE_ROOT)/rtl/sf_pkg.sv $(wildcard $(SLICE_ROOT)/rtl/lib/sf_*.sv) $(wildcard $(SLICE_ROOT)/rtl/slice/*.sv)
export SYNTH_NETLIST_FILES ?= $(SLICE_ROOT)/build/flow_slice/synth/filter_slice.v
export SDC_FILE = $(SLICE_FLOW_DIR)/flow.sdc
export SLICE_CONSTRAINTS = $(SLICE_ROOT)/constraints/filter_slice

# Corners: SS and FF, each with all three thresholds and the RAM's single typical view
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# Tag RAMs, read in place from the platform
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Cells kept out of repair. DFFHQx4 has no scan twin, and the platform's list is replaced on purpose.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Floorplan: an outline of 127.44 x 118.8 um
#
# The four RAM columns set the height. A column is four 28 um RAMs with three 0.54 um gaps, 113.62 um,
# which with the row halo and the 1.08 um margins fits a core of 116.64 um (432 rows). Utilization counts
# cells, taps and RAMs over the core. The routed slice of the first full pass held 7,743 um2 of them, so
# 53% needs 14,610 um2 of core. The width goes to the spine, which holds most of the logic. A core of
# 125.28 um (2,320 sites) gives 14,613 um2.
export DIE_AREA = 0 0 127.44 118.8
export CORE_AREA = 1.08 1.08 126.36 117.72
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export IO_CONSTRAINTS = $(SLICE_FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/ram_rail_vias.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Scan
export SLICE_SCAN_CHAINS = 4

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl

# Layer RC
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/layer_rc.tcl

# Clock tree
#
# The tree is built with the tag RAM clock pins off their gates, and timing is repaired only after the
# constraints are read again, so that the port budgets count from the built tree. The flow clears
# SDC_FILE before then, so the hook finds it as SLICE_FLOW_SDC.
export PRE_CTS_TCL = $(SLICE_FLOW_DIR)/ram_clocks_off.tcl
export POST_CTS_TCL = $(SLICE_FLOW_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SLICE_FLOW_SDC = $(SLICE_FLOW_DIR)/flow.sdc

# Timing repair, at both corners in every stage, and area recovery after the clock tree and global route
export HOLD_SLACK_MARGIN = 10
export AREA_RECOVERY_TCL = $(SLICE_ROOT)/tools/area_recovery.tcl

# Global route
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/post_grt.tcl

# Routing, M2 to M6 with the M6 bands of pdn.tcl closed
export DETAILED_ROUTE_END_ITERATION = 30
# The twin straps' M4 pads take their full width once routing is done
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW_DIR)/twin_pads.tcl
