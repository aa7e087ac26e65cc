# Tool bindings of the top's layout flow. Synthesis runs gatesyn, and every layout step runs ORFS on
# laypnr. The slice's bindings come from flow.mk.

include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

TOP_BUILD = $(PROJECT_ROOT)/build/flow_top
TOP_FLOW_DIR = $(PROJECT_ROOT)/flow/snoop_filter
TOP_CONFIG = $(TOP_FLOW_DIR)/config.mk
TOP_SDC = $(PROJECT_ROOT)/constraints/snoop_filter/func.sdc
TOP_LAYOUT_SDC = $(TOP_FLOW_DIR)/flow.sdc
TOP_NETLIST = $(TOP_BUILD)/synth/snoop_filter.v
TOP_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
# The slice's own file only declares the black box's ports; its body is not read.
TOP_SOURCES = $(PROJECT_ROOT)/rtl/sf_pkg.sv $(wildcard $(PROJECT_ROOT)/rtl/lib/sf_*.sv) $(TOP_RTL) \
	$(PROJECT_ROOT)/rtl/slice/filter_slice.sv
TOP_RESULTS = $(TOP_BUILD)/results/asap7/snoop_filter/base

# Slice views, from the routed slice and its extracted parasitics. For a top that starts before the slice
# is routed, set SLICE_SOURCE_DEF to the placed DEF and leave SLICE_SPEF empty.
SLICE_VIEWS = $(TOP_BUILD)/slice
SLICE_SOURCE_DEF ?= $(SLICE_BUILD)/routed.def
SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
SLICE_DEF = $(SLICE_VIEWS)/filter_slice.def
SLICE_LEF = $(SLICE_VIEWS)/filter_slice.lef
SLICE_LIB_SLOW = $(SLICE_VIEWS)/filter_slice_slow.lib
SLICE_LIB_FAST = $(SLICE_VIEWS)/filter_slice_fast.lib
# The typical view serves sign-off only, so it stays out of the layout stamp.
SLICE_LIB_TYPICAL = $(SLICE_VIEWS)/filter_slice_typical.lib
SLICE_VIEW_SDC = $(SLICE_VIEWS)/filter_slice_views.sdc

# The tree builder's own skew bound (-max_skew) is an option of laypnr alone, so it is set here. Left
# free, the builder spent skew on data paths and spread the top's registers from 577 to 652 ps at SS
# (run top-r9), against sign-off's 5% of the period around the mean at port registers.
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 40

# As for the slice, every input of the layout stamp is named to the flow's own make as old (-o).
TOP_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_BUILD) \
	OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(TOP_NETLIST) NUM_CORES=$(NUM_CORES) \
	CTS_ARGS="$(TOP_CTS_ARGS)" -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(TOP_LAYOUT_INPUTS))

.PHONY: top-synth top-cell-units top-slice-views top-floorplan top-place top-place-repair top-placed-def top-picture \
	top-placed-timing top-check-floorplan slice-check-floorplan top-clean-layout top-cts top-grt top-route \
	top-route-eco top-route-slew-eco top-route-margin-eco top-final top-gds top-routed-def top-unique-vias top-clean-cts top-clean-route top-clean-final

# Stamps of the top: synthesis, the flow's layout stages, and the repair after placement. The layout
# stamp takes every script that the flow's settings name, the constraints, the netlist and the slice's
# views. The scripts that only read a finished stage, or make the slice's views, are left out.
TOP_SYNTH_STAMP = $(TOP_BUILD)/stamps/synthesis.sha256
TOP_LAYOUT_STAMP = $(TOP_BUILD)/stamps/layout.sha256
TOP_REPAIR_STAMP = $(TOP_BUILD)/stamps/repair.sha256
TOP_OUTSIDE_LAYOUT = picture.tcl placed_timing.tcl write_placed_def.tcl slice_abstract.tcl \
	slice_timing_view.tcl place_repair.tcl fence_units.tcl write_routed_def.tcl top_abstract.tcl top_timing_view.tcl \
	$(TOP_LATER_HOOKS)
# Hooks of the clock tree and later stages. As for the slice, the flow's make does not see a change of
# these, so clear from the stage that changed first.
TOP_LATER_HOOKS = clock_tree.tcl ram_clocks_off.tcl post_cts.tcl route_layers.tcl route_repair.tcl
TOP_LAYOUT_INPUTS = $(TOP_CONFIG) $(TOP_SDC) $(TOP_NETLIST) $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) \
	$(PROJECT_ROOT)/flow/filter_slice/scan_swap.tcl \
	$(filter-out $(addprefix $(TOP_FLOW_DIR)/,$(TOP_OUTSIDE_LAYOUT)),$(wildcard $(TOP_FLOW_DIR)/*.tcl $(TOP_FLOW_DIR)/*.sdc))
TOP_PLACED = $(TOP_RESULTS)/3_place.odb
TOP_REPAIRED = $(TOP_RESULTS)/3_6_place_repaired.odb

$(TOP_SYNTH_STAMP): $(TOP_SOURCES) $(TOP_SDC) $(PROJECT_ROOT)/tools/synth.tcl FORCE
	$(content_stamp)

$(TOP_LAYOUT_STAMP): $(TOP_LAYOUT_INPUTS) FORCE
	$(content_stamp)

$(TOP_REPAIR_STAMP): $(TOP_FLOW_DIR)/place_repair.tcl $(TOP_FLOW_DIR)/fence_units.tcl FORCE
	$(content_stamp)

$(TOP_NETLIST): $(TOP_SYNTH_STAMP)
	mkdir -p $(dir $@)
	$(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl snoop_filter $(TOP_SDC) $@ $(TOP_SOURCES) \
	  > $(TOP_BUILD)/synth/snoop_filter.log 2>&1 || (tail -30 $(TOP_BUILD)/synth/snoop_filter.log; false)

top-synth: $(TOP_NETLIST)

# Slice abstract and one timing view per corner, each corner in a session of its own. The views' constraints
# drop the driving cells, which would add the port driver's delay to every arc, and the case analysis of
# scan_en and test_mode, so that a view carries the arcs of both modes, the paths to scan_out among them.
$(SLICE_VIEW_SDC): $(SLICE_SDC)
	mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

# A copy, so that a new run of the slice flow can't change the source halfway
$(SLICE_DEF): $(SLICE_SOURCE_DEF)
	mkdir -p $(dir $@)
	cp $< $@

$(SLICE_LEF): $(SLICE_DEF) $(TOP_FLOW_DIR)/slice_abstract.tcl
	SLICE_SOURCE_DEF=$(SLICE_DEF) SLICE_LEF=$@ \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/slice_abstract.tcl \
	  > $(SLICE_VIEWS)/abstract.log 2>&1 || (tail -20 $(SLICE_VIEWS)/abstract.log; false)

$(SLICE_VIEWS)/filter_slice_%.lib: $(SLICE_DEF) $(SLICE_VIEW_SDC) $(TOP_FLOW_DIR)/slice_timing_view.tcl
	VIEW_CORNER=$* SLICE_SOURCE_DEF=$(SLICE_DEF) SLICE_VIEW_SDC=$(SLICE_VIEW_SDC) SLICE_SPEF=$(SLICE_SPEF) \
	  SLICE_LIB=$@ SLICE_INSERTION=$(SLICE_VIEWS)/filter_slice_$*.insertion \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/slice_timing_view.tcl \
	  > $(SLICE_VIEWS)/view_$*.log 2>&1 || (tail -20 $(SLICE_VIEWS)/view_$*.log; false)

top-slice-views: $(SLICE_LEF) $(SLICE_LIB_SLOW) $(SLICE_LIB_FAST) $(SLICE_LIB_TYPICAL)

# The stock synthesis step is skipped, as for the slice. A new layout stamp clears every stage.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_LAYOUT_STAMP)
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $@
	cp $(TOP_LAYOUT_SDC) $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) floorplan

# The flow's own make decides what to run, and the database keeps its date when nothing ran.
$(TOP_PLACED): $(TOP_RESULTS)/1_2_yosys.v FORCE
	$(TOP_ORFS) place

top-place: $(TOP_PLACED)

# Timing repair after placement, a stage of the project's own with its own database
$(TOP_REPAIRED): $(TOP_PLACED) $(TOP_REPAIR_STAMP)
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repaired \
	  > $(TOP_BUILD)/place_repair.log 2>&1 || (tail -20 $(TOP_BUILD)/place_repair.log; false)
	test -f $@

top-place-repair: $(TOP_REPAIRED)

# Clock tree to GDS. The tree starts from the repaired placement, which the flow's own step would not
# read, and every later stage from the database of the one before. These never start placement.
top-cts:
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/clock_tree.tcl RUN_LOG_NAME_STEM=4_1_cts \
	  > $(TOP_BUILD)/clock_tree.log 2>&1 || (tail -20 $(TOP_BUILD)/clock_tree.log; false)
	test -f $(TOP_RESULTS)/4_1_cts.odb
	$(TOP_ORFS) cts

top-grt:
	$(TOP_ORFS) grt

top-route:
	$(TOP_ORFS) route

# Sizing and hold repair on the routed top, a stage of the project's own. It reads the router's own
# database (5_3_fillcell.odb), so it starts from the same place when run again, and its database takes
# the place of 5_route.odb, which the flow's final stage reads.
top-route-eco:
	rm -f $(TOP_RESULTS)/5_4_route_eco.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/tools/route_eco.tcl RUN_LOG_NAME_STEM=5_4_route_eco \
	  > $(TOP_BUILD)/route_eco.log 2>&1 || (tail -20 $(TOP_BUILD)/route_eco.log; false)
	test -f $(TOP_RESULTS)/5_4_route_eco.odb
	cp $(TOP_RESULTS)/5_4_route_eco.odb $(TOP_RESULTS)/5_route.odb

# Slew repair on the margin stage's database, a stage of its own; its database then takes the place of
# 5_route.odb
top-route-slew-eco:
	rm -f $(TOP_RESULTS)/5_6_route_slew_eco.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW_DIR)/route_slew_eco.tcl RUN_LOG_NAME_STEM=5_6_route_slew_eco \
	  EXTRACT_FOR_TIMING_TCL=$(PROJECT_ROOT)/tools/extract_for_timing.tcl \
	  > $(TOP_BUILD)/route_slew_eco.log 2>&1 || (tail -20 $(TOP_BUILD)/route_slew_eco.log; false)
	test -f $(TOP_RESULTS)/5_6_route_slew_eco.odb
	cp $(TOP_RESULTS)/5_6_route_slew_eco.odb $(TOP_RESULTS)/5_route.odb

# Setup margin on the route ECO's database, a stage of its own; its database then takes the place of
# 5_route.odb
top-route-margin-eco:
	rm -f $(TOP_RESULTS)/5_5_route_margin_eco.odb
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/tools/route_margin_eco.tcl RUN_LOG_NAME_STEM=5_5_route_margin_eco \
	  > $(TOP_BUILD)/route_margin_eco.log 2>&1 || (tail -20 $(TOP_BUILD)/route_margin_eco.log; false)
	test -f $(TOP_RESULTS)/5_5_route_margin_eco.odb
	cp $(TOP_RESULTS)/5_5_route_margin_eco.odb $(TOP_RESULTS)/5_route.odb

top-final:
	$(TOP_ORFS) finish

top-gds:
	$(TOP_ORFS) gds

top-clean-cts:
	$(TOP_ORFS) clean_cts clean_route clean_finish

top-clean-route:
	$(TOP_ORFS) clean_route clean_finish

top-clean-final:
	$(TOP_ORFS) clean_finish

# Routed top as DEF for sign-off, written from the final database
TOP_ROUTED_DEF = $(TOP_BUILD)/routed.def

top-routed-def:
	TOP_FINAL_DB=$(TOP_RESULTS)/6_final.odb TOP_ROUTED_DEF=$(TOP_ROUTED_DEF) \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/write_routed_def.tcl \
	  > $(TOP_BUILD)/reports/routed_def.log 2>&1 || (tail -20 $(TOP_BUILD)/reports/routed_def.log; false)

# The top's own vias get a prefix in the final DEF and the routed DEF, so that none shares a name with
# a slice via of other metal, and the GDS is streamed again from the renamed DEF
top-unique-vias:
	python3 $(TOP_FLOW_DIR)/unique_vias.py $(TOP_RESULTS)/6_final.def $(TOP_ROUTED_DEF)
	$(TOP_ORFS) gds

# Clears every layout stage by hand, which a changed input already does through the stamps
top-clean-layout:
	$(TOP_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish
	rm -f $(TOP_REPAIRED) $(TOP_LAYOUT_STAMP) $(TOP_REPAIR_STAMP)

# These read what top-place-repair left, and never start it themselves.
top-placed-def:
	$(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/write_placed_def.tcl

top-picture:
	$(PICTURE) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/picture.tcl

top-placed-timing:
	$(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/placed_timing.tcl \
	  > $(TOP_BUILD)/reports/placed_timing.log 2>&1

# Floorplan and scan targets of each level, held against the placed DEF and the flow's settings
top-check-floorplan:
	python3 $(PROJECT_ROOT)/flow/check_floorplan.py --level snoop_filter --config $(TOP_CONFIG) \
	  --def $(TOP_BUILD)/placed.def --lef $(SLICE_LEF)

slice-check-floorplan:
	python3 $(PROJECT_ROOT)/flow/check_floorplan.py --level filter_slice --config $(SLICE_CONFIG) \
	  --def $(SLICE_BUILD)/placed.def

# Cells of the top by unit on the current RTL, from a synthesis that keeps every module (top_units.tcl)
TOP_UNITS_BUILD = $(PROJECT_ROOT)/build/cells/top

top-cell-units:
	mkdir -p $(TOP_UNITS_BUILD)
	UNIT_THREADS=$(NUM_CORES) $(SYNTHESIS) $(PROJECT_ROOT)/tools/top_units.tcl $(TOP_SDC) $(TOP_UNITS_BUILD)/snoop_filter.v \
	  $(TOP_SOURCES) > $(TOP_UNITS_BUILD)/synthesis.log 2>&1 || (tail -30 $(TOP_UNITS_BUILD)/synthesis.log; false)
	set -o pipefail; { echo "commit $$(git -C $(PROJECT_ROOT) describe --always --dirty)"; \
	  python3 $(PROJECT_ROOT)/flow/cell_units.py $(TOP_UNITS_BUILD)/snoop_filter.v \
	    --results $(TOP_UNITS_BUILD)/snoop_filter.results.txt; } | tee $(TOP_UNITS_BUILD)/units.txt
