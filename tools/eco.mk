# Tool bindings of the slice ECO. Synthesis runs gatesyn with the slice's own script, and every layout
# stage runs laypnr inside ORFS on a copy of the closed slice's routed database.

ifeq ($(SLICE_ORFS),)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

# Start: the closed slice's routed database
SLICE_ECO_START ?= $(SLICE_RESULTS)/6_final.odb

# Changed sources: a copy of the frozen sources with the late change's patch applied
ECO_SOURCE = $(PROJECT_ROOT)/build/eco/src
ECO_PATCH = $(PROJECT_ROOT)/eco/late_change.patch
ECO_JOBS ?= 2
# The shell expands these, since the copy is made by the same make call that reads them
ECO_SLICE_SOURCES = $(ECO_SOURCE)/rtl/sf_pkg.sv $(ECO_SOURCE)/rtl/lib/sf_*.sv $(ECO_SOURCE)/rtl/slice/*.sv

SLICE_ECO_BUILD ?= $(PROJECT_ROOT)/build/flow_slice_eco
SLICE_ECO_RESULTS = $(SLICE_ECO_BUILD)/results/asap7/filter_slice/base
SLICE_ECO_REPORTS = $(SLICE_ECO_BUILD)/reports
SLICE_ECO_NETLIST = $(SLICE_ECO_BUILD)/synth/filter_slice.v
SLICE_ECO_DIR = $(PROJECT_ROOT)/flow/filter_slice_eco
SLICE_ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_ECO_BUILD) \
	OPENROAD_EXE=$(LAYOUT) SYNTH_NETLIST_FILES=$(SLICE_ECO_NETLIST) NUM_CORES=$(NUM_CORES) \
	SLICE_ECO_START=$(SLICE_ECO_START) SLICE_ECO_REPORTS=$(SLICE_ECO_REPORTS) \
	EXTRACT_FOR_TIMING_TCL=$(PROJECT_ROOT)/tools/extract_for_timing.tcl
SLICE_ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
SLICE_ECO_ROUNDS ?= 3
# Registers whose inputs the patch search builds from registers, RAMs and ports alone. The stage B
# correction of the evicting flags compares the update's line with stage B's, which random values almost
# never make equal, and a net that only agreed with it on them failed the paired proof.
SLICE_ECO_EXACT ?= assembly.stage_c_evict*
# Rounds of the patch search: the fresh patterns of a round that find a fault are held out in the next
SLICE_ECO_DIFF_ROUNDS ?= 5

.PHONY: eco-source eco-cases eco-function eco-function-slice eco-function-top slice-eco slice-eco-synth slice-eco-patch slice-eco-repair \
	slice-eco-final slice-eco-routed-def slice-eco-count slice-eco-routed-timing slice-eco-views slice-eco-clean \
	slice-eco-diff slice-eco-edit slice-eco-paired slice-eco-equiv slice-eco-logic-count

# Each stage reads what the one before left, and never starts it. The instance count is a check of a
# target, so it comes last and leaves the views built when it fails.
slice-eco:
	$(MAKE) slice-eco-synth
	$(MAKE) slice-eco-diff
	$(MAKE) slice-eco-edit
	$(MAKE) slice-eco-paired
	$(MAKE) slice-eco-equiv
	$(MAKE) slice-eco-patch
	$(MAKE) slice-eco-repair
	$(MAKE) slice-eco-final
	$(MAKE) slice-eco-routed-def
	$(MAKE) slice-eco-routed-timing
	$(MAKE) slice-eco-views
	$(MAKE) slice-eco-count

# The copy is made again only when the patch or a frozen source that it copies changes, so that runs
# beside each other read the same copy. It is a repository of its own, so that git apply can fall back
# to a three-way merge against the frozen blobs, which it finds in this repository's objects, once the
# frozen sources have moved on.
ECO_SOURCE_STAMP = $(PROJECT_ROOT)/build/eco/source.sha256
ECO_SOURCE_DONE = $(PROJECT_ROOT)/build/eco/source.done
ECO_SOURCE_INPUTS = $(ECO_PATCH) $(addprefix $(PROJECT_ROOT)/,$(shell cd $(PROJECT_ROOT) && git ls-files rtl tb tests \
	model designs constraints signoff flow/filter_slice/config.mk flow/snoop_filter/config.mk doc/plan.rst))

$(ECO_SOURCE_STAMP): $(ECO_SOURCE_INPUTS) FORCE
	$(content_stamp)

$(ECO_SOURCE_DONE): $(ECO_SOURCE_STAMP)
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)/flow/filter_slice $(ECO_SOURCE)/flow/snoop_filter $(ECO_SOURCE)/doc
	cd $(PROJECT_ROOT) && cp -r rtl tb tests model designs constraints signoff $(ECO_SOURCE)/
	cp $(PROJECT_ROOT)/flow/filter_slice/config.mk $(ECO_SOURCE)/flow/filter_slice/
	cp $(PROJECT_ROOT)/flow/snoop_filter/config.mk $(ECO_SOURCE)/flow/snoop_filter/
	cp $(PROJECT_ROOT)/doc/plan.rst $(ECO_SOURCE)/doc/
	cd $(ECO_SOURCE) && git init -q && git add -A \
	  && git -c user.name=eco -c user.email=eco@localhost commit -q -m "frozen sources"
	cd $(ECO_SOURCE) && GIT_ALTERNATE_OBJECT_DIRECTORIES=$$(cd $(PROJECT_ROOT) && git rev-parse --path-format=absolute --git-common-dir)/objects \
	  git apply --3way $(ECO_PATCH)
	touch $@

eco-source: $(ECO_SOURCE_DONE)

# The patched copy's cases generated again, which must equal those that the patch carries
eco-cases: eco-source
	cd $(ECO_SOURCE) && python3 tests/gen_slice_cases.py --late-change && python3 tests/cases/top/make_filter_cases.py --late-change
	cd $(ECO_SOURCE) && git diff --quiet -- tests/cases || { echo "eco-cases: the patch's cases differ from the generator's"; exit 1; }

# Function checks of the ECO design. The slice's configuration reads the patched copy's RTL and bench by
# path; the top's is the frozen one, run in the copy, since only the slice's RTL and the benches change.
eco-function: eco-function-slice eco-function-top eco-dirty-evict

eco-function-slice: eco-source
	cd $(PROJECT_ROOT) && $(SIGNOFF) run signoff/filter_slice_eco.toml -j $(ECO_JOBS) --only design,bench,coverage,mutants \
	  --out build/signoff/slice_eco_fn

eco-function-top: eco-source
	cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/snoop_filter.toml -j $(ECO_JOBS) --only design,bench \
	  --out $(PROJECT_ROOT)/build/signoff/top_eco_fn

# The dirty EVICT bench of the top's ports on the ECO design's RTL: the patched copy's package, library
# and slice with the top's RTL, which the late change leaves as it is
.PHONY: eco-dirty-evict
eco-dirty-evict: eco-source
	$(MAKE) -j 1 dirty-evict VERIFY_LOGS=$(VERIFY_BUILD)/logs_eco TOP_RTL="$(ECO_SOURCE)/rtl/top/*.sv" \
	  TOP_DIRTY_EVICT_RTL="$(ECO_SLICE_SOURCES) $(MACRO_MODEL) $(CLOCK_GATE_MODEL) \
	  $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"

# The slice's own synthesis script and constraints, on the changed RTL
# Slice ports at the edges that sample rst_n low, on the ECO design's RTL, its synthesized netlist and the
# edited netlist of its database
.PHONY: eco-port-reset
eco-port-reset: eco-source
	$(MAKE) -j 1 port-reset PORT_RESET_LOG=port_reset_slice_eco SLICE_SOURCES="$(ECO_SLICE_SOURCES)" \
	  XCHECK_SLICE_NETLIST=$(SLICE_ECO_NETLIST) XCHECK_SLICE_PLACED_NETLIST=$(SLICE_ECO_EDIT_NETLIST)

slice-eco-synth: eco-source
	mkdir -p $(dir $(SLICE_ECO_NETLIST))
	$(SYNTHESIS) $(PROJECT_ROOT)/tools/synth.tcl filter_slice $(SLICE_SDC) $(SLICE_ECO_NETLIST) $(ECO_SLICE_SOURCES) \
	  > $(SLICE_ECO_BUILD)/synth/filter_slice.log 2>&1 || (tail -30 $(SLICE_ECO_BUILD)/synth/filter_slice.log; false)

# Logic patch: the start's instances, the cones that changed, the edit alone and its proof against the
# changed RTL, then the edit again with placement and routing on a copy of the start
SLICE_ECO_LIBERTY = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
	asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
	asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz)

# The stage A and B decisions are mended first, at the start's own gates (decision_patch.py), and the
# patch search then runs on the netlist that this edit leaves
SLICE_ECO_DECISION = $(SLICE_ECO_BUILD)/decision.tcl
SLICE_ECO_PATCHES = $(SLICE_ECO_DECISION) $(SLICE_ECO_BUILD)/patch.tcl

slice-eco-diff:
	mkdir -p $(SLICE_ECO_RESULTS) $(SLICE_ECO_REPORTS) $(SLICE_ECO_BUILD)/verify
	LIST_DB=$(SLICE_ECO_START) LIST_FILE=$(SLICE_ECO_REPORTS)/start_instances.txt \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(SLICE_ECO_DIR)/list_instances.tcl \
	  > $(SLICE_ECO_REPORTS)/start_instances.log 2>&1 || (tail -20 $(SLICE_ECO_REPORTS)/start_instances.log; false)
	PLACED_DB=$(SLICE_ECO_START) PLACED_NETLIST=$(SLICE_ECO_BUILD)/verify/start.v \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/write_placed_netlist.tcl \
	  > $(SLICE_ECO_REPORTS)/start_netlist.log 2>&1 || (tail -20 $(SLICE_ECO_REPORTS)/start_netlist.log; false)
	cp $(SLICE_ECO_START) $(SLICE_ECO_RESULTS)/5_eco_0_start.odb
	cp $(dir $(SLICE_ECO_START))6_final.sdc $(SLICE_ECO_RESULTS)/5_route.sdc
	cd $(SLICE_ECO_DIR) && python3 decision_patch.py --start $(SLICE_ECO_BUILD)/verify/start.v --new $(SLICE_ECO_NETLIST) \
	  --database $(SLICE_ECO_REPORTS)/start_instances.txt --lef $(SLICE_ECO_LEFS) --liberty $(SLICE_ECO_LIBERTY) \
	  --patch $(SLICE_ECO_DECISION) --report $(SLICE_ECO_REPORTS)/decision.txt
	rm -f $(SLICE_ECO_RESULTS)/5_eco_0_decision.odb
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_ECO_DIR)/patch.tcl RUN_LOG_NAME_STEM=5_eco_0_decision \
	  SLICE_ECO_PATCH=$(SLICE_ECO_DECISION) SLICE_ECO_EDIT_ONLY=1 SLICE_ECO_EDIT_DB=5_eco_0_decision.odb \
	  > $(SLICE_ECO_BUILD)/decision.log 2>&1 || (tail -20 $(SLICE_ECO_BUILD)/decision.log; false)
	LIST_DB=$(SLICE_ECO_RESULTS)/5_eco_0_decision.odb LIST_FILE=$(SLICE_ECO_REPORTS)/decision_instances.txt \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(SLICE_ECO_DIR)/list_instances.tcl \
	  > $(SLICE_ECO_REPORTS)/decision_instances.log 2>&1 || (tail -20 $(SLICE_ECO_REPORTS)/decision_instances.log; false)
	PLACED_DB=$(SLICE_ECO_RESULTS)/5_eco_0_decision.odb PLACED_NETLIST=$(SLICE_ECO_BUILD)/verify/decision.v \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/write_placed_netlist.tcl \
	  > $(SLICE_ECO_REPORTS)/decision_netlist.log 2>&1 || (tail -20 $(SLICE_ECO_REPORTS)/decision_netlist.log; false)
	held_out=""; round=1; \
	while true; do \
	  fresh="$$((100 + 2 * round)) $$((101 + 2 * round))"; \
	  python3 $(SLICE_ECO_DIR)/cone_diff.py --start $(SLICE_ECO_BUILD)/verify/decision.v --new $(SLICE_ECO_NETLIST) \
	    --database $(SLICE_ECO_REPORTS)/decision_instances.txt --lef $(SLICE_ECO_LEFS) --liberty $(SLICE_ECO_LIBERTY) \
	    --held-out $$held_out --validate $$fresh --exact $(SLICE_ECO_EXACT) \
	    --patch $(SLICE_ECO_BUILD)/patch.tcl --report $(SLICE_ECO_REPORTS)/cone_diff.txt; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then break; fi; \
	  if [ $$status -ne 3 ] || [ $$round -ge $(SLICE_ECO_DIFF_ROUNDS) ]; then exit 1; fi; \
	  held_out="$$held_out $$fresh"; round=$$((round + 1)); \
	done

slice-eco-edit:
	rm -f $(SLICE_ECO_RESULTS)/5_eco_1_edit.odb
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_ECO_DIR)/patch.tcl RUN_LOG_NAME_STEM=5_eco_1_edit \
	  SLICE_ECO_PATCH="$(SLICE_ECO_PATCHES)" SLICE_ECO_EDIT_ONLY=1 SLICE_ECO_EDIT_DB=5_eco_1_edit.odb \
	  > $(SLICE_ECO_BUILD)/edit.log 2>&1 \
	  || (tail -20 $(SLICE_ECO_BUILD)/edit.log; false)
	test -f $(SLICE_ECO_RESULTS)/5_eco_1_edit.odb

# The edited netlist, register by register against the changed RTL's netlist, which names the inputs
# that differ, and then as a whole against the changed RTL. The scan outputs are taken off as for the
# placed slice.
SLICE_ECO_EDIT_NETLIST = $(SLICE_ECO_BUILD)/verify/edit.v
SLICE_ECO_PAIRED = $(SLICE_ECO_BUILD)/verify/paired

slice-eco-paired:
	mkdir -p $(dir $(SLICE_ECO_EDIT_NETLIST))
	PLACED_DB=$(SLICE_ECO_RESULTS)/5_eco_1_edit.odb PLACED_NETLIST=$(SLICE_ECO_EDIT_NETLIST) \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/write_placed_netlist.tcl \
	  > $(dir $(SLICE_ECO_EDIT_NETLIST))netlist.log 2>&1 || (tail -20 $(dir $(SLICE_ECO_EDIT_NETLIST))netlist.log; false)
	rm -rf $(SLICE_ECO_PAIRED)
	mkdir -p $(SLICE_ECO_PAIRED)/in
	python3 $(PROJECT_ROOT)/tools/strip_ports.py $(SLICE_ECO_NETLIST) $(SLICE_ECO_PAIRED)/in/new.v --top filter_slice --port scan_out
	python3 $(PROJECT_ROOT)/tools/strip_ports.py $(SLICE_ECO_EDIT_NETLIST) $(SLICE_ECO_PAIRED)/in/edit.v --top filter_slice --port scan_out
	{ echo "input_paths: [in/new.v, in/edit.v]"; \
	  echo "verilog_design1_top: filter_slice"; echo "verilog_design2_top: filter_slice"; \
	  echo "liberty_files: [$$(echo $(VERIFY_LIBERTY) | sed 's/ /, /g')]"; \
	  echo "registers: paired"; echo "mode: strict"; echo "clock: [clk]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; echo "control_rule: off"; \
	  echo "threads: $(NUM_CORES)"; echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $(SLICE_ECO_PAIRED)/job.yaml
	cd $$(realpath $(SLICE_ECO_PAIRED)) && eqcheck --config job.yaml > eqcheck.out 2>&1 || { head -20 eqcheck.out; false; }

slice-eco-equiv:
	EQUIV_LIBERTY="$(VERIFY_LIBERTY)" EQUIV_CLOCKS="clk" EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
	  EQUIV_REMOVED_PORTS="scan_out" EQUIV_WALL_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(NUM_CORES) \
	  $(PROJECT_ROOT)/tools/equiv.sh filter_slice $(SLICE_ECO_EDIT_NETLIST) $(SLICE_ECO_BUILD)/verify/equiv \
	  $(ECO_SLICE_SOURCES)

# The logic patch's own count before layout: instances of the edit against the start, and its cells and
# area by the register groups that they reach
slice-eco-logic-count:
	LIST_DB=$(SLICE_ECO_RESULTS)/5_eco_1_edit.odb LIST_FILE=$(SLICE_ECO_REPORTS)/edit_instances.txt \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(SLICE_ECO_DIR)/list_instances.tcl \
	  > $(SLICE_ECO_REPORTS)/edit_instances.log 2>&1 || (tail -20 $(SLICE_ECO_REPORTS)/edit_instances.log; false)
	python3 $(SLICE_ECO_DIR)/count_instances.py --start $(SLICE_ECO_REPORTS)/start_instances.txt \
	  --final $(SLICE_ECO_REPORTS)/edit_instances.txt --report $(SLICE_ECO_REPORTS)/edit_share.txt
	python3 $(SLICE_ECO_DIR)/patch_cones.py --start $(SLICE_ECO_BUILD)/verify/start.v --patch $(SLICE_ECO_PATCHES) \
	  --lef $(SLICE_ECO_LEFS) --report $(SLICE_ECO_REPORTS)/patch_cones.txt

slice-eco-patch:
	rm -f $(SLICE_ECO_RESULTS)/5_eco_1_patch.odb
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_ECO_DIR)/patch.tcl RUN_LOG_NAME_STEM=5_eco_1_patch \
	  SLICE_ECO_PATCH="$(SLICE_ECO_PATCHES)" > $(SLICE_ECO_BUILD)/patch.log 2>&1 \
	  || (tail -20 $(SLICE_ECO_BUILD)/patch.log; false)
	test -f $(SLICE_ECO_RESULTS)/5_eco_1_patch.odb

# Timing rounds on the same database; the last one's database is the route result
slice-eco-repair:
	rm -f $(SLICE_ECO_RESULTS)/5_eco_2_repaired.odb
	$(SLICE_ECO_ORFS) run RUN_SCRIPT=$(SLICE_ECO_DIR)/repair.tcl RUN_LOG_NAME_STEM=5_eco_2_repaired \
	  SLICE_ECO_ROUNDS=$(SLICE_ECO_ROUNDS) > $(SLICE_ECO_BUILD)/repair.log 2>&1 \
	  || (tail -20 $(SLICE_ECO_BUILD)/repair.log; false)
	test -f $(SLICE_ECO_RESULTS)/5_eco_2_repaired.odb
	cp $(SLICE_ECO_RESULTS)/5_eco_2_repaired.odb $(SLICE_ECO_RESULTS)/5_route.odb

# Extraction, DEF and GDS as in the slice's final stage
slice-eco-final:
	$(SLICE_ECO_ORFS) do-finish
	$(SLICE_ECO_ORFS) do-gds

slice-eco-routed-def:
	SLICE_FINAL_DB=$(SLICE_ECO_RESULTS)/6_final.odb SLICE_ROUTED_DEF=$(SLICE_ECO_BUILD)/routed.def \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/filter_slice/write_routed_def.tcl \
	  > $(SLICE_ECO_REPORTS)/routed_def.log 2>&1 || (tail -20 $(SLICE_ECO_REPORTS)/routed_def.log; false)

# Instances added and removed against the start database
slice-eco-count:
	LIST_DB=$(SLICE_ECO_RESULTS)/6_final.odb LIST_FILE=$(SLICE_ECO_REPORTS)/final_instances.txt \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(SLICE_ECO_DIR)/list_instances.tcl \
	  > $(SLICE_ECO_REPORTS)/final_instances.log 2>&1 || (tail -20 $(SLICE_ECO_REPORTS)/final_instances.log; false)
	python3 $(SLICE_ECO_DIR)/count_instances.py --start $(SLICE_ECO_REPORTS)/start_instances.txt \
	  --final $(SLICE_ECO_REPORTS)/final_instances.txt --report $(SLICE_ECO_REPORTS)/instance_share.txt

# Each mode and corner in a session of its own, with the slice's own timing script
slice-eco-routed-timing:
	mkdir -p $(SLICE_ECO_REPORTS)/routed
	for mode in func shift; do for corner in slow fast; do \
	  TIMING_MODE=$$mode TIMING_CORNER=$$corner SLICE_FINAL_DB=$(SLICE_ECO_RESULTS)/6_final.odb \
	    SLICE_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef TIMING_REPORTS=$(SLICE_ECO_REPORTS)/routed \
	    $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(PROJECT_ROOT)/flow/filter_slice/routed_timing.tcl \
	    > $(SLICE_ECO_REPORTS)/routed_timing_$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	grep -H . $(SLICE_ECO_REPORTS)/routed/*.slack.txt

# Views for the top: the abstract, and one timing view per corner, each corner in a session of its own
SLICE_ECO_VIEWS = $(SLICE_ECO_BUILD)/views
SLICE_ECO_VIEW_SDC = $(SLICE_ECO_VIEWS)/filter_slice_views.sdc

slice-eco-views:
	mkdir -p $(SLICE_ECO_VIEWS)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $(SLICE_SDC) > $(SLICE_ECO_VIEW_SDC)
	SLICE_SOURCE_DEF=$(SLICE_ECO_BUILD)/routed.def SLICE_LEF=$(SLICE_ECO_VIEWS)/filter_slice.lef \
	  $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(SLICE_VIEW_SCRIPTS)/slice_abstract.tcl \
	  > $(SLICE_ECO_VIEWS)/abstract.log 2>&1 || (tail -20 $(SLICE_ECO_VIEWS)/abstract.log; false)
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner SLICE_SOURCE_DEF=$(SLICE_ECO_BUILD)/routed.def SLICE_VIEW_SDC=$(SLICE_ECO_VIEW_SDC) \
	    SLICE_SPEF=$(SLICE_ECO_RESULTS)/6_final.spef SLICE_LIB=$(SLICE_ECO_VIEWS)/filter_slice_$$corner.lib \
	    $(LAYOUT) -exit -no_init -threads $(NUM_CORES) $(SLICE_VIEW_SCRIPTS)/slice_timing_view.tcl \
	    > $(SLICE_ECO_VIEWS)/view_$$corner.log 2>&1 || { tail -20 $(SLICE_ECO_VIEWS)/view_$$corner.log; exit 1; }; \
	done

slice-eco-clean:
	rm -rf $(SLICE_ECO_BUILD)
