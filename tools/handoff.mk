# Tool bindings of the hand-off views. laypnr writes the abstracts and the timing views from each level's
# routed DEF and SPEF, and the other views are copies of what the level's final stage left.

ifeq ($(TOP_ORFS),)
include $(dir $(lastword $(MAKEFILE_LIST)))top.mk
endif

HANDOFF = $(PROJECT_ROOT)/build/handoff
comma := ,
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift

.PHONY: handoff slice-handoff top-handoff eco-handoff

handoff: slice-handoff top-handoff eco-handoff

# Input checks. Every input is a prerequisite without a rule here, so a missing one stops make. An input
# older than its level's final database is left from an earlier run, so it stops the view as well.
define not_older
	@for input in $(2); do \
	  if [ $(1) -nt $$input ]; then echo "$$input is older than $(1)"; exit 1; fi; \
	done
endef

define no_physical_cells
	@if grep -E -q '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9]*_ASAP7_75t' $(1); then \
	  echo "$(1) holds physical-only cells"; exit 1; \
	fi
endef

# Manifest, one line per view with its size, SHA-256 and the files that it was written or copied from.
# It takes the level, the final database and view=source pairs, with + between several sources.
define write_manifest
	@{ echo "level $(1)"; \
	  echo "database $(patsubst $(PROJECT_ROOT)/%,%,$(2)) sha256 $$(sha256sum < $(2) | cut -d' ' -f1)"; \
	  echo "commit $$(git -C $(PROJECT_ROOT) describe --always --dirty)"; \
	  $(if $(HANDOFF_RUN),echo "made by $(HANDOFF_RUN)";) \
	  $(if $(HANDOFF_SIGNOFF),echo "sign-off $(HANDOFF_SIGNOFF)/report.json: $$(python3 -c 'import json$(comma)sys; print(json.load(open(sys.argv[1]))["verdict"])' $(PROJECT_ROOT)/$(HANDOFF_SIGNOFF)/report.json)";) \
	  echo; \
	  printf '%-28s %12s  %-64s  %s\n' file bytes sha256 source; \
	  for entry in $(3); do \
	    view=$${entry%%=*}; \
	    source=$${entry#*=}; \
	    test -f $(dir $@)$$view || { echo "$(dir $@)$$view is missing" >&2; exit 1; }; \
	    printf '%-28s %12s  %-64s  %s\n' $$view $$(stat -c %s $(dir $@)$$view) \
	      $$(sha256sum < $(dir $@)$$view | cut -d' ' -f1) $$source; \
	  done; } > $@.new
	@mv $@.new $@
	@cat $@
endef

# Slice, from the signed-off database and the routed DEF written from it
HANDOFF_SLICE = $(HANDOFF)/filter_slice
HANDOFF_SLICE_WORK = $(HANDOFF_WORK)/filter_slice
HANDOFF_SLICE_DB ?= $(SLICE_RESULTS)/6_final.odb
HANDOFF_SLICE_GDS ?= $(SLICE_RESULTS)/6_final.gds
HANDOFF_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
HANDOFF_SLICE_SPEF ?= $(SLICE_RESULTS)/6_final.spef
HANDOFF_SLICE_DEF ?= $(SLICE_BUILD)/routed.def
HANDOFF_SLICE_VIEW_SDC = $(HANDOFF_SLICE_WORK)/func_views.sdc
HANDOFF_SLICE_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/filter_slice_$(corner).lib)
HANDOFF_SLICE_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_SLICE)/filter_slice_$(mode).sdc)
HANDOFF_SLICE_VIEWS = $(HANDOFF_SLICE)/filter_slice.gds $(HANDOFF_SLICE)/filter_slice.lef $(HANDOFF_SLICE_LIBS) \
	$(HANDOFF_SLICE)/filter_slice.v $(HANDOFF_SLICE)/filter_slice.spef $(HANDOFF_SLICE_SDCS)

slice-handoff: $(HANDOFF_SLICE)/MANIFEST.txt

$(HANDOFF_SLICE)/filter_slice.gds: $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_DB)
	$(call not_older,$(HANDOFF_SLICE_DB),$<)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_SLICE)/filter_slice.v: $(HANDOFF_SLICE_NETLIST) $(HANDOFF_SLICE_DB)
	$(call not_older,$(HANDOFF_SLICE_DB),$<)
	$(call no_physical_cells,$<)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_SLICE)/filter_slice.spef: $(HANDOFF_SLICE_SPEF) $(HANDOFF_SLICE_DB)
	$(call not_older,$(HANDOFF_SLICE_DB),$<)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_SLICE)/filter_slice_%.sdc: $(PROJECT_ROOT)/constraints/filter_slice/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_SLICE_VIEW_SDC): $(SLICE_SDC)
	mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

$(HANDOFF_SLICE)/filter_slice.lef: $(HANDOFF_SLICE_DEF) $(HANDOFF_SLICE_DB) $(TOP_FLOW_DIR)/slice_abstract.tcl
	$(call not_older,$(HANDOFF_SLICE_DB),$<)
	mkdir -p $(dir $@) $(HANDOFF_SLICE_WORK)
	SLICE_SOURCE_DEF=$< SLICE_LEF=$@ \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/slice_abstract.tcl \
	  > $(HANDOFF_SLICE_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_SLICE_WORK)/abstract.log; rm -f $@; exit 1; }

$(HANDOFF_SLICE)/filter_slice_%.lib: $(HANDOFF_SLICE_DEF) $(HANDOFF_SLICE_SPEF) $(HANDOFF_SLICE_DB) \
	  $(HANDOFF_SLICE_VIEW_SDC) $(TOP_FLOW_DIR)/slice_timing_view.tcl
	$(call not_older,$(HANDOFF_SLICE_DB),$(HANDOFF_SLICE_DEF) $(HANDOFF_SLICE_SPEF))
	mkdir -p $(dir $@) $(HANDOFF_SLICE_WORK)
	VIEW_CORNER=$* SLICE_SOURCE_DEF=$(HANDOFF_SLICE_DEF) SLICE_VIEW_SDC=$(HANDOFF_SLICE_VIEW_SDC) \
	  SLICE_SPEF=$(HANDOFF_SLICE_SPEF) SLICE_LIB=$@ \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/slice_timing_view.tcl \
	  > $(HANDOFF_SLICE_WORK)/view_$*.log 2>&1 || { tail -20 $(HANDOFF_SLICE_WORK)/view_$*.log; rm -f $@; exit 1; }

HANDOFF_SLICE_SOURCES = $(subst $(PROJECT_ROOT)/,, \
	filter_slice.gds=$(HANDOFF_SLICE_GDS) \
	filter_slice.lef=$(HANDOFF_SLICE_DEF) \
	$(foreach corner,$(HANDOFF_CORNERS),filter_slice_$(corner).lib=$(HANDOFF_SLICE_DEF)+$(HANDOFF_SLICE_SPEF)) \
	filter_slice.v=$(HANDOFF_SLICE_NETLIST) \
	filter_slice.spef=$(HANDOFF_SLICE_SPEF) \
	$(foreach mode,$(HANDOFF_MODES),filter_slice_$(mode).sdc=constraints/filter_slice/$(mode).sdc))

$(HANDOFF_SLICE)/MANIFEST.txt: $(HANDOFF_SLICE_VIEWS)
	$(call write_manifest,filter_slice,$(HANDOFF_SLICE_DB),$(HANDOFF_SLICE_SOURCES))

# Top, from its final database and the routed DEF written from it. The slices in it are timed with the
# slice's hand-off views, which are written from the same routed slice as the views that the top's own
# flow read. The copy of the slice's DEF that those views came from is compared with the slice's
# hand-off source before each view, so the top is never delivered against another slice.
HANDOFF_TOP = $(HANDOFF)/snoop_filter
HANDOFF_TOP_WORK = $(HANDOFF_WORK)/snoop_filter
HANDOFF_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_GDS ?= $(TOP_RESULTS)/6_final.gds
HANDOFF_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
HANDOFF_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
HANDOFF_TOP_DEF ?= $(TOP_BUILD)/routed.def
HANDOFF_TOP_SLICE_DEF ?= $(SLICE_VIEWS)/filter_slice.def
HANDOFF_TOP_VIEW_SDC = $(HANDOFF_TOP_WORK)/func_views.sdc
HANDOFF_TOP_LIBS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/snoop_filter_$(corner).lib)
HANDOFF_TOP_SDCS = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/snoop_filter_$(mode).sdc)
HANDOFF_TOP_VIEWS = $(HANDOFF_TOP)/snoop_filter.gds $(HANDOFF_TOP)/snoop_filter.lef $(HANDOFF_TOP_LIBS) \
	$(HANDOFF_TOP)/snoop_filter.v $(HANDOFF_TOP)/snoop_filter.spef $(HANDOFF_TOP_SDCS)

define same_slice
	@cmp -s $(HANDOFF_TOP_SLICE_DEF) $(HANDOFF_SLICE_DEF) || \
	  { echo "the top was laid out against $(HANDOFF_TOP_SLICE_DEF), which differs from $(HANDOFF_SLICE_DEF)"; exit 1; }
endef

top-handoff: $(HANDOFF_TOP)/MANIFEST.txt

$(HANDOFF_TOP)/snoop_filter.gds: $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DB)
	$(call not_older,$(HANDOFF_TOP_DB),$<)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/snoop_filter.v: $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_DB)
	$(call not_older,$(HANDOFF_TOP_DB),$<)
	$(call no_physical_cells,$<)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/snoop_filter.spef: $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_DB)
	$(call not_older,$(HANDOFF_TOP_DB),$<)
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP)/snoop_filter_%.sdc: $(PROJECT_ROOT)/constraints/snoop_filter/%.sdc
	mkdir -p $(dir $@)
	cp $< $@

$(HANDOFF_TOP_VIEW_SDC): $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

$(HANDOFF_TOP)/snoop_filter.lef: $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_DB) $(HANDOFF_SLICE)/filter_slice.lef \
	  $(TOP_FLOW_DIR)/top_abstract.tcl
	$(call not_older,$(HANDOFF_TOP_DB),$<)
	$(same_slice)
	mkdir -p $(dir $@) $(HANDOFF_TOP_WORK)
	TOP_SOURCE_DEF=$< TOP_SLICE_LEF=$(HANDOFF_SLICE)/filter_slice.lef TOP_LEF=$@ \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/top_abstract.tcl \
	  > $(HANDOFF_TOP_WORK)/abstract.log 2>&1 || { tail -20 $(HANDOFF_TOP_WORK)/abstract.log; rm -f $@; exit 1; }

$(HANDOFF_TOP)/snoop_filter_%.lib: $(HANDOFF_TOP_DEF) $(HANDOFF_TOP_SPEF) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_VIEW_SDC) \
	  $(HANDOFF_SLICE)/filter_slice.lef $(HANDOFF_SLICE)/filter_slice_%.lib $(TOP_FLOW_DIR)/top_timing_view.tcl
	$(call not_older,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_DEF) $(HANDOFF_TOP_SPEF))
	$(same_slice)
	mkdir -p $(dir $@) $(HANDOFF_TOP_WORK)
	VIEW_CORNER=$* TOP_SOURCE_DEF=$(HANDOFF_TOP_DEF) TOP_SPEF=$(HANDOFF_TOP_SPEF) TOP_VIEW_SDC=$(HANDOFF_TOP_VIEW_SDC) \
	  TOP_SLICE_LEF=$(HANDOFF_SLICE)/filter_slice.lef TOP_SLICE_LIB=$(HANDOFF_SLICE)/filter_slice_$*.lib TOP_LIB=$@ \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(TOP_FLOW_DIR)/top_timing_view.tcl \
	  > $(HANDOFF_TOP_WORK)/view_$*.log 2>&1 || { tail -20 $(HANDOFF_TOP_WORK)/view_$*.log; rm -f $@; exit 1; }

HANDOFF_TOP_SOURCES = $(subst $(PROJECT_ROOT)/,, \
	snoop_filter.gds=$(HANDOFF_TOP_GDS) \
	snoop_filter.lef=$(HANDOFF_TOP_DEF) \
	$(foreach corner,$(HANDOFF_CORNERS), \
	  snoop_filter_$(corner).lib=$(HANDOFF_TOP_DEF)+$(HANDOFF_TOP_SPEF)+$(HANDOFF_SLICE)/filter_slice_$(corner).lib) \
	snoop_filter.v=$(HANDOFF_TOP_NETLIST) \
	snoop_filter.spef=$(HANDOFF_TOP_SPEF) \
	$(foreach mode,$(HANDOFF_MODES),snoop_filter_$(mode).sdc=constraints/snoop_filter/$(mode).sdc))

$(HANDOFF_TOP)/MANIFEST.txt: $(HANDOFF_TOP_VIEWS)
	$(call write_manifest,snoop_filter,$(HANDOFF_TOP_DB),$(HANDOFF_TOP_SOURCES))

# The ECO design: the ECO slice from its own final database, and the frozen top's layout with the ECO
# slice merged into its GDS and timed by the ECO slice's views. The same rules write them into a folder
# of their own, and each manifest names the make step that built its database and the sign-off run that
# judged it.
HANDOFF_ECO = $(PROJECT_ROOT)/build/handoff/eco

eco-handoff:
	$(MAKE) -j 1 slice-handoff HANDOFF=$(HANDOFF_ECO) HANDOFF_SLICE_DB=$(SLICE_ECO_RESULTS)/6_final.odb \
	  HANDOFF_SLICE_GDS=$(SLICE_ECO_RESULTS)/6_final.gds HANDOFF_SLICE_NETLIST=$(SLICE_ECO_RESULTS)/6_final.v \
	  HANDOFF_SLICE_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef HANDOFF_SLICE_DEF=$(SLICE_ECO_BUILD)/routed.def \
	  HANDOFF_RUN="make slice-eco" HANDOFF_SIGNOFF=build/signoff/filter_slice_eco
	$(MAKE) -j 1 top-handoff HANDOFF=$(HANDOFF_ECO) HANDOFF_SLICE_DEF=$(SLICE_ECO_BUILD)/routed.def \
	  HANDOFF_TOP_GDS=$(TOP_ECO_RESULTS)/6_final.gds HANDOFF_TOP_SLICE_DEF=$(TOP_ECO_VIEWS)/filter_slice.def \
	  HANDOFF_RUN="make top (layout) and make top-eco (GDS with the ECO slice)" HANDOFF_SIGNOFF=build/signoff/snoop_filter_eco
