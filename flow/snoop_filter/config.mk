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
export SDC_FILE = $(TOP_ROOT)/constraints/snoop_filter/func.sdc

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

# Floorplan: a fixed outline of 285.12 x 278.64 um
#
# North to south: a 15.12 um strip for core ports 0 to 3, slices 0 and 1, a 10.8 um channel, slices 2 and
# 3, and a 15.12 um strip for core ports 4 to 7. West to east: a 10.8 um margin, slices 0 and 2, a 10.8 um
# channel, slices 1 and 3, and a 43.2 um strip for the snoop queue, dispatch and registers.
export DIE_AREA = 0 0 285.12 278.64
export CORE_AREA = 1.08 1.08 284.04 277.56
export TOP_WEST_MARGIN = 10.8
export TOP_CHANNEL = 10.8
export TOP_STRIP = 15.12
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

# Clock tree and later stages
export HOLD_SLACK_MARGIN = 10
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/layer_rc.tcl
