# Tool bindings of the layout flow. Synthesis runs gatesyn, and every layout step runs ORFS on laypnr.

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
SYNTHESIS ?= gatesyn
LAYOUT ?= /usr/local/bin/laypnr
PICTURE ?= openroad
export QT_QPA_PLATFORM = offscreen
NUM_CORES ?= 4

# Slice
SLICE_BUILD = $(PROJECT_ROOT)/build/flow_slice
SLICE_CONFIG = $(PROJECT_ROOT)/flow/filter_slice/config.mk
SLICE_SDC = $(PROJECT_ROOT)/constraints/filter_slice/func.sdc
SLICE_LAYOUT_SDC = $(PROJECT_ROOT)/flow/filter_slice/flow.sdc
SLICE_NETLIST = $(SLICE_BUILD)/synth/filter_slice.v
SLICE_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)
SLICE_SOURCES = $(PROJECT_ROOT)/rtl/sf_pkg.sv $(wildcard $(PROJECT_ROOT)/rtl/lib/sf_*.sv) $(SLICE_RTL)
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/filter_slice/base
SLICE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_BUILD) \
	OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(SLICE_NETLIST) NUM_CORES=$(NUM_CORES) \
	-o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-synth slice-floorplan slice-place slice-placed-def slice-picture slice-placed-timing slice-early

$(SLICE_NETLIST): $(SLICE_SOURCES) $(SLICE_SDC) $(PROJECT_ROOT)/tools/synth.tcl
	mkdir -p $(dir $@)
	$(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl filter_slice $(SLICE_SDC) $@ $(SLICE_SOURCES) \
	  > $(SLICE_BUILD)/synth/filter_slice.log 2>&1 || (tail -30 $(SLICE_BUILD)/synth/filter_slice.log; false)

slice-synth: $(SLICE_NETLIST)

# The stock synthesis step is skipped: its inputs are put in place and named as made (-o), so every
# later stage is cleared when the netlist changes.
$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_NETLIST) $(SLICE_LAYOUT_SDC) $(SLICE_SDC)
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
