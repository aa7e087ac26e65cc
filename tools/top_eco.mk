# Tool bindings of the top with the ECO slice. laypnr writes the ECO slice's views for the top, and the
# frozen top's final DEF is streamed to GDS again with the ECO slice's GDS merged in.

TOP_ECO_BUILD = $(PROJECT_ROOT)/build/flow_top_eco
TOP_ECO_RESULTS = $(TOP_ECO_BUILD)/results/asap7/snoop_filter/base
TOP_ECO_VIEWS = $(TOP_ECO_BUILD)/slice
TOP_ECO_SLICE_GDS = $(SLICE_ECO_RESULTS)/6_final.gds

# The flow's own make, in the ECO top's folder, with the ECO slice's views and GDS in place of the
# frozen slice's
TOP_ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_ECO_BUILD) \
	OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(TOP_NETLIST) NUM_CORES=$(NUM_CORES) \
	SLICE_VIEW_DIR=$(TOP_ECO_VIEWS) ADDITIONAL_GDS=$(TOP_ECO_SLICE_GDS)

.PHONY: top-eco top-eco-slice-views top-eco-gds top-eco-same-abstract

top-eco:
	$(MAKE) top-eco-slice-views
	$(MAKE) top-eco-same-abstract
	$(MAKE) top-eco-gds

# Abstract and one timing view per corner of the ECO slice, by the rules that wrote the frozen slice's,
# each corner in a session of its own. The folder is cleared first, because the rules judge their
# inputs by date and a copied ECO slice may carry an older one.
top-eco-slice-views:
	rm -rf $(TOP_ECO_VIEWS)
	$(MAKE) -j 1 top-slice-views SLICE_VIEWS=$(TOP_ECO_VIEWS) SLICE_SOURCE_DEF=$(SLICE_ECO_BUILD)/routed.def \
	  SLICE_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef

# The top was routed against the frozen slice's abstract, so its wiring holds only while the ECO slice's
# abstract is the same
top-eco-same-abstract:
	cmp $(SLICE_LEF) $(TOP_ECO_VIEWS)/filter_slice.lef

# GDS of the frozen top with the ECO slice inside. The frozen top's final DEF is streamed from a copy in
# the ECO top's own folder, since the stream finds its LEFs relative to the DEF.
top-eco-gds:
	rm -f $(TOP_ECO_RESULTS)/6_1_merged.gds $(TOP_ECO_RESULTS)/6_final.gds
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_BUILD)/logs/asap7/snoop_filter/base
	cp $(TOP_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.def
	$(TOP_ECO_ORFS) do-gds > $(TOP_ECO_BUILD)/gds.log 2>&1 || (tail -20 $(TOP_ECO_BUILD)/gds.log; false)
	test -f $(TOP_ECO_RESULTS)/6_final.gds
