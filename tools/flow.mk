# Tool bindings of the layout flow. Synthesis runs gatesyn, and every layout step runs ORFS on laypnr.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
PICTURE ?= openroad
export QT_QPA_PLATFORM = offscreen
NUM_CORES ?= 4

# Content stamps. A stamp holds one hash of its inputs' names and contents and is rewritten only when
# that hash changes, so the stages that depend on it run again after a real change of an input and never
# after a mere touch. FORCE takes the hash on every run, and make then judges the stamp by its date.
define content_stamp
	@mkdir -p $(dir $@)
	@cd $(PROJECT_ROOT) && sha256sum $(patsubst $(PROJECT_ROOT)/%,%,$(sort $(filter-out FORCE,$^))) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

FORCE:

# Slice
SLICE_BUILD = $(PROJECT_ROOT)/build/flow_slice
SLICE_CONFIG = $(PROJECT_ROOT)/flow/filter_slice/config.mk
SLICE_SDC = $(PROJECT_ROOT)/constraints/filter_slice/func.sdc
SLICE_LAYOUT_SDC = $(PROJECT_ROOT)/flow/filter_slice/flow.sdc
SLICE_NETLIST = $(SLICE_BUILD)/synth/filter_slice.v
SLICE_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)
SLICE_SOURCES = $(PROJECT_ROOT)/rtl/sf_pkg.sv $(wildcard $(PROJECT_ROOT)/rtl/lib/sf_*.sv) $(SLICE_RTL)
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/filter_slice/base
# Every input of the layout stamp is named to the flow's own make as old (-o), so that a mere touch of a
# script or view reruns no stage.
SLICE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD) \
	OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(SLICE_NETLIST) NUM_CORES=$(NUM_CORES) \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc $(addprefix -o ,$(SLICE_LAYOUT_INPUTS))

.PHONY: slice-synth slice-floorplan slice-place slice-placed-def slice-picture slice-placed-timing slice-early \
	slice-cts slice-grt slice-route slice-final slice-gds slice-routed-def slice-check-routed slice-routed-timing \
	slice-views slice-clean-floorplan slice-clean-cts slice-clean-route slice-clean-final area-by-class slice-m5-map

# Stamps of the slice: synthesis, and every layout stage. The scripts that only read a finished stage
# are left out of the layout stamp.
SLICE_SYNTH_STAMP = $(SLICE_BUILD)/stamps/synthesis.sha256
SLICE_LAYOUT_STAMP = $(SLICE_BUILD)/stamps/layout.sha256
SLICE_READERS = picture.tcl placed_timing.tcl write_placed_def.tcl write_routed_def.tcl routed_timing.tcl
SLICE_LAYOUT_INPUTS = $(SLICE_CONFIG) $(SLICE_SDC) $(SLICE_NETLIST) $(PROJECT_ROOT)/tools/area_recovery.tcl \
	$(filter-out $(addprefix $(PROJECT_ROOT)/flow/filter_slice/,$(SLICE_READERS)), \
	  $(wildcard $(PROJECT_ROOT)/flow/filter_slice/*.tcl $(PROJECT_ROOT)/flow/filter_slice/*.sdc))

$(SLICE_SYNTH_STAMP): $(SLICE_SOURCES) $(SLICE_SDC) $(PROJECT_ROOT)/tools/synth.tcl FORCE
	$(content_stamp)

$(SLICE_LAYOUT_STAMP): $(SLICE_LAYOUT_INPUTS) FORCE
	$(content_stamp)

$(SLICE_NETLIST): $(SLICE_SYNTH_STAMP)
	mkdir -p $(dir $@)
	$(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl filter_slice $(SLICE_SDC) $@ $(SLICE_SOURCES) \
	  > $(SLICE_BUILD)/synth/filter_slice.log 2>&1 || (tail -30 $(SLICE_BUILD)/synth/filter_slice.log; false)

slice-synth: $(SLICE_NETLIST)

# The stock synthesis step is skipped: its inputs are put in place and named as made (-o), so every
# later stage is cleared when the layout stamp changes.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_LAYOUT_STAMP)
	rm -rf $(SLICE_RESULTS)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $@
	cp $(SLICE_LAYOUT_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc

slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) floorplan

slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_ORFS) place

# These read what slice-place left, and never start it themselves.
# The placer's database reaches other tools only as DEF.
slice-placed-def:
	$(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/filter_slice/write_placed_def.tcl

slice-picture:
	$(PICTURE) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/filter_slice/picture.tcl

slice-placed-timing:
	$(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/filter_slice/placed_timing.tcl \
	  > $(SLICE_BUILD)/reports/placed_timing.log 2>&1

slice-early:
	cd $(PROJECT_ROOT) && signoff run build/flow_slice/filter_slice.toml --early build/flow_slice/placed.def

# Clock tree to GDS. Each stage starts from the database of the one before and leaves its own. The
# flow's make does not see a change of a hook script: clear from the stage that changed first.
slice-cts:
	$(SLICE_ORFS) cts

slice-grt:
	$(SLICE_ORFS) grt

slice-route:
	$(SLICE_ORFS) route

slice-final:
	$(SLICE_ORFS) finish

slice-gds:
	$(SLICE_ORFS) gds

slice-clean-floorplan:
	$(SLICE_ORFS) clean_floorplan clean_place clean_cts clean_route clean_finish

slice-clean-cts:
	$(SLICE_ORFS) clean_cts clean_route clean_finish

slice-clean-route:
	$(SLICE_ORFS) clean_route clean_finish

slice-clean-final:
	$(SLICE_ORFS) clean_finish

# Routed slice as DEF for sign-off and the views, with the M6 bands kept as obstructions. It is written
# from the final database, before any extraction.
SLICE_ROUTED_DEF = $(SLICE_BUILD)/routed.def

slice-routed-def:
	SLICE_FINAL_DB=$(SLICE_RESULTS)/6_final.odb SLICE_ROUTED_DEF=$(SLICE_ROUTED_DEF) \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/filter_slice/write_routed_def.tcl \
	  > $(SLICE_BUILD)/reports/routed_def.log 2>&1 || (tail -20 $(SLICE_BUILD)/reports/routed_def.log; false)

# Floorplan and scan targets again on the routed slice, with its M6 wires held out of the bands
slice-check-routed:
	python3 $(PROJECT_ROOT)/flow/check_floorplan.py --level filter_slice --config $(SLICE_CONFIG) \
	  --def $(SLICE_ROUTED_DEF)

# Each mode and corner in a session of its own
slice-routed-timing:
	for mode in func shift; do for corner in slow fast; do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner SLICE_FINAL_DB=$(SLICE_RESULTS)/6_final.odb \
	    SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef \
	    $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/filter_slice/routed_timing.tcl \
	    > $(SLICE_BUILD)/reports/routed_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done

# Hand-off views of the routed slice: the abstract, and one timing view per corner, each corner in a
# session of its own, from the functional constraints without their driving cells and without the case
# analysis of scan_en and test_mode
SLICE_HANDOFF = $(SLICE_BUILD)/views
SLICE_HANDOFF_SDC = $(SLICE_HANDOFF)/filter_slice_views.sdc
SLICE_VIEW_SCRIPTS = $(PROJECT_ROOT)/flow/snoop_filter

slice-views:
	mkdir -p $(SLICE_HANDOFF)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(SLICE_SDC) > $(SLICE_HANDOFF_SDC)
	SLICE_SOURCE_DEF=$(SLICE_ROUTED_DEF) SLICE_LEF=$(SLICE_HANDOFF)/filter_slice.lef \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(SLICE_VIEW_SCRIPTS)/slice_abstract.tcl \
	  > $(SLICE_HANDOFF)/abstract.log 2>&1 || (tail -20 $(SLICE_HANDOFF)/abstract.log; false)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner SLICE_SOURCE_DEF=$(SLICE_ROUTED_DEF) SLICE_VIEW_SDC=$(SLICE_HANDOFF_SDC) \
	    SLICE_SPEF=$(SLICE_RESULTS)/6_final.spef SLICE_LIB=$(SLICE_HANDOFF)/filter_slice_$$corner.lib \
	    $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(SLICE_VIEW_SCRIPTS)/slice_timing_view.tcl \
	    > $(SLICE_HANDOFF)/view_$$corner.log 2>&1 || { tail -20 $(SLICE_HANDOFF)/view_$$corner.log; exit 1; }; \
	done

# Cells and area by class and by the stage that added them, for one or more runs (name=build folder)
AREA_BUILD = $(PROJECT_ROOT)/build/area
AREA_RUNS ?= build=$(PROJECT_ROOT)/build
AREA_SLICE_RUNS ?= $(AREA_RUNS)
AREA_ECO_RUNS ?= $(AREA_RUNS)
AREA_TOP_RUNS ?= $(AREA_RUNS)

area-by-class:
	python3 $(PROJECT_ROOT)/flow/area_by_class.py --layout "$(LAYOUT) -exit -no_init -no_splash -threads 1" \
	  --lister $(PROJECT_ROOT)/flow/area_by_class.tcl --work $(AREA_BUILD) --jobs $(NUM_CORES) \
	  --report $(AREA_BUILD)/area.rst $(addprefix --slice ,$(AREA_SLICE_RUNS)) \
	  $(addprefix --eco ,$(AREA_ECO_RUNS)) $(addprefix --top ,$(AREA_TOP_RUNS))

# M5 use of the slice's global route in two runs, the base first (name=build folder)
M5_MAP_RUNS ?=
M5_MAP_PNG ?= $(PROJECT_ROOT)/doc/slice_m5_use.png
M5_MAP_RESULTS = flow_slice/results/asap7/filter_slice/base
m5_map_name = $(firstword $(subst =, ,$(1)))
m5_map_build = $(patsubst $(call m5_map_name,$(1))=%,%,$(1))

slice-m5-map:
	mkdir -p $(AREA_BUILD)/m5
	$(foreach run,$(M5_MAP_RUNS),M5_DB=$(call m5_map_build,$(run))/$(M5_MAP_RESULTS)/5_1_grt.odb \
	  M5_GEOMETRY=$(AREA_BUILD)/m5/$(call m5_map_name,$(run)).txt \
	  $(LAYOUT) -exit -no_init -no_splash -threads 1 $(PROJECT_ROOT)/flow/slice_m5_geometry.tcl \
	  > $(AREA_BUILD)/m5/$(call m5_map_name,$(run)).log 2>&1 \
	  || { tail -5 $(AREA_BUILD)/m5/$(call m5_map_name,$(run)).log; exit 1; };)
	python3 $(PROJECT_ROOT)/flow/slice_m5_map.py --out $(M5_MAP_PNG) $(foreach run,$(M5_MAP_RUNS),--run \
	  $(call m5_map_name,$(run))=$(AREA_BUILD)/m5/$(call m5_map_name,$(run)).txt,$(call m5_map_build,$(run))/$(M5_MAP_RESULTS)/route.guide)

# Power of the final slice, ECO slice and top at SS and FF, each design and corner in a session of its
# own, from the flow's constraints with propagated clocks and the default activity
POWER_FROM ?= $(PROJECT_ROOT)/build
POWER_BUILD = $(PROJECT_ROOT)/build/power
POWER_SLICE_RESULTS = $(POWER_FROM)/flow_slice/results/asap7/filter_slice/base
POWER_ECO_RESULTS = $(POWER_FROM)/flow_slice_eco/results/asap7/filter_slice/base
POWER_TOP_RESULTS = $(POWER_FROM)/flow_top/results/asap7/snoop_filter/base
POWER_DESIGNS = slice:filter_slice:$(POWER_SLICE_RESULTS) eco:filter_slice:$(POWER_ECO_RESULTS) \
	top:snoop_filter:$(POWER_TOP_RESULTS)

.PHONY: power-report
power-report:
	rm -rf $(POWER_BUILD)
	mkdir -p $(POWER_BUILD)
	for entry in $(POWER_DESIGNS); do \
	  IFS=: read design level results <<< "$$entry"; \
	  for corner in slow fast; do \
	    POWER_DESIGN=$$design POWER_LEVEL=$$level POWER_CORNER=$$corner POWER_DB=$$results/6_final.odb \
	      POWER_SPEF=$$results/6_final.spef POWER_SLICE_VIEWS=$(POWER_FROM)/flow_top/slice \
	      POWER_REPORT=$(POWER_BUILD)/$${design}_$$corner.rpt POWER_ROW=$(POWER_BUILD)/$${design}_$$corner.tsv \
	      $(LAYOUT) -exit -no_init -no_splash -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/power_report.tcl \
	      > $(POWER_BUILD)/$${design}_$$corner.log 2>&1 \
	      && test -s $(POWER_BUILD)/$${design}_$$corner.tsv \
	      || { tail -5 $(POWER_BUILD)/$${design}_$$corner.log; exit 1; }; \
	  done; \
	done
	{ printf 'design\tcorner\tinternal mW\tswitching mW\tleakage mW\tmacros mW\ttotal mW\n'; \
	  for entry in $(POWER_DESIGNS); do for corner in slow fast; do \
	    cat $(POWER_BUILD)/$${entry%%:*}_$$corner.tsv; done; done; } > $(POWER_BUILD)/power.tsv
	column -t -s $$'\t' $(POWER_BUILD)/power.tsv
