# Tool bindings of the checks beside sign-off. eqcheck proves equivalence against a reference from
# gatesyn, and poppy runs the four-state reset and scan shift simulations.

ifeq ($(SLICE_ORFS),)
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk
endif

SIMULATOR ?= poppy
VERIFY_BUILD = $(PROJECT_ROOT)/build/verify
VERIFY_LOGS = $(VERIFY_BUILD)/logs
VERIFY_TIMEOUT_S ?= 600
EQUIV_BUDGET_S ?= 300

.PHONY: slice-equiv top-equiv mutant-proofs xcheck xcheck-slice-rtl xcheck-slice-netlist xcheck-slice-placed \
	xcheck-top-rtl xcheck-top-netlist slice-scan-shift top-scan-shift

# Kit views: the SS Liberty that synthesis maps to, and the cell models of the PDK, which come for
# RVT only. The LVT and SLVT models are run-time copies with the cell names changed and the shared
# primitives left out.
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
VERIFY_LIBERTY = $(foreach vt,LVT RVT SLVT, \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
	$(ASAP7_DIR)/lib/NLDM/fakeregfile_64x64.lib
KIT_MODELS_RVT = $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
KIT_MODELS_OTHER = $(foreach vt,L SL,$(patsubst %.v,$(VERIFY_BUILD)/kit/%_$(vt).v,$(notdir $(KIT_MODELS_RVT))))
KIT_MODELS = $(KIT_MODELS_RVT) $(KIT_MODELS_OTHER)
CLOCK_GATE_MODEL = $(filter %_SEQ_RVT_TT_220101.v,$(KIT_MODELS_RVT))
MACRO_MODEL = $(PROJECT_ROOT)/rtl/lib/fakeregfile_64x64.sv

$(VERIFY_BUILD)/kit/%_L.v: $(ASAP7_DIR)/verilog/stdcell/%.v
	mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(VERIFY_BUILD)/kit/%_SL.v: $(ASAP7_DIR)/verilog/stdcell/%.v
	mkdir -p $(dir $@)
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# Top level, as top.mk names it
TOP_RTL ?= $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv)
TOP_NETLIST ?= $(PROJECT_ROOT)/build/flow_top/synth/snoop_filter.v
TOP_EQUIV_SOURCES = $(PROJECT_ROOT)/rtl/sf_pkg.sv $(wildcard $(PROJECT_ROOT)/rtl/lib/sf_*.sv) $(TOP_RTL) \
	$(PROJECT_ROOT)/rtl/slice/filter_slice.sv

# Placed slice netlist. The flow leaves only a database after placement, so the netlist is written
# from it; this never starts the placement itself.
SLICE_PLACED_DB = $(SLICE_RESULTS)/3_place.odb
SLICE_PLACED_NETLIST = $(VERIFY_BUILD)/slice/placed.v

$(SLICE_PLACED_NETLIST): $(SLICE_PLACED_DB) $(PROJECT_ROOT)/flow/write_placed_netlist.tcl
	mkdir -p $(dir $@)
	PLACED_DB=$< PLACED_NETLIST=$@ $(LAYOUT) -exit -no_init -threads $(NUM_CORES) \
	  $(PROJECT_ROOT)/flow/write_placed_netlist.tcl > $(dir $@)placed_netlist.log 2>&1 \
	  || (tail -20 $(dir $@)placed_netlist.log; rm -f $@; false)

# Equivalence
SLICE_EQUIV_NETLIST ?= $(SLICE_PLACED_NETLIST)
TOP_EQUIV_NETLIST ?= $(TOP_NETLIST)

# The placed slice has its chains stitched, so scan_out is taken off both sides.
slice-equiv: $(SLICE_EQUIV_NETLIST)
	EQUIV_LIBERTY="$(VERIFY_LIBERTY)" EQUIV_CLOCKS="clk" EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
	  EQUIV_REMOVED_PORTS="scan_out" EQUIV_WALL_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(NUM_CORES) \
	  $(PROJECT_ROOT)/tools/equiv.sh filter_slice $(SLICE_EQUIV_NETLIST) $(VERIFY_BUILD)/slice_equiv \
	  $(SLICE_SOURCES)

# The synthesized top has no chains of its own yet, so scan_out stays compared, which also checks
# the wiring of the slices' chains to the pins.
top-equiv: $(TOP_EQUIV_NETLIST)
	EQUIV_LIBERTY="$(VERIFY_LIBERTY)" EQUIV_CLOCKS="clk fabric_clk" EQUIV_CONSTANTS="scan_en=0 test_mode=0" \
	  EQUIV_BLACKBOXES="filter_slice" EQUIV_WALL_S=$(EQUIV_BUDGET_S) EQUIV_THREADS=$(NUM_CORES) \
	  $(PROJECT_ROOT)/tools/equiv.sh snoop_filter $(TOP_EQUIV_NETLIST) $(VERIFY_BUILD)/top_equiv \
	  $(TOP_EQUIV_SOURCES)

# Mutants that no test can kill, each proved equal to the original RTL. A mutant's description in
# tests/cases/mutants names the line, the change and the unit to prove; every listed proof runs, and any
# that is not a proof fails the target.
MUTANT_PROOFS ?= system_queue_after_tail_1 system_queue_write_from_b_2
MUTANT_BUDGET_S ?= 900

mutant-proofs:
	status=0; for name in $(MUTANT_PROOFS); do \
	  MUTANT_LIBERTY="$(VERIFY_LIBERTY)" MUTANT_WALL_S=$(MUTANT_BUDGET_S) MUTANT_THREADS=$(NUM_CORES) \
	    $(PROJECT_ROOT)/tools/mutant_proof.sh $(PROJECT_ROOT)/tests/cases/mutants/$$name.mutant \
	    $(VERIFY_BUILD)/mutants/$$name $(SLICE_SOURCES) || status=1; \
	done; exit $$status

# Simulation: name, bench top, files, plusargs. A run passes only with exit 0 and its PASS line.
# Each run takes a few seconds on one thread, which keeps make -j within the thread budget.
SIMULATION_THREADS ?= 1

define simulate
	mkdir -p $(VERIFY_LOGS)
	timeout $(VERIFY_TIMEOUT_S) $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(SIMULATION_THREADS) \
	  --top $(2) $(3) $(4) > $(VERIFY_LOGS)/$(1).log 2>&1 \
	  || { grep -v '^ *Time:' $(VERIFY_LOGS)/$(1).log | sort | uniq -c | sort -rn | head -20; \
	       echo "$(1): failed, see $(VERIFY_LOGS)/$(1).log"; false; }
	grep -E '^[A-Z ]+ PASS' $(VERIFY_LOGS)/$(1).log \
	  || { tail -20 $(VERIFY_LOGS)/$(1).log; echo "$(1): no PASS line"; false; }
endef

# Four-state reset check
XCHECK_SLICE_NETLIST ?= $(SLICE_NETLIST)
XCHECK_SLICE_PLACED_NETLIST ?= $(SLICE_PLACED_NETLIST)
XCHECK_TOP_NETLIST ?= $(TOP_NETLIST)
SLICE_XCHECK = $(PROJECT_ROOT)/tests/xcheck/slice_xcheck.sv
TOP_XCHECK = $(PROJECT_ROOT)/tests/xcheck/top_xcheck.sv

xcheck: xcheck-slice-rtl xcheck-slice-netlist xcheck-slice-placed xcheck-top-rtl xcheck-top-netlist

xcheck-slice-rtl:
	$(call simulate,xcheck_slice_rtl,slice_xcheck,$(SLICE_SOURCES) $(MACRO_MODEL) $(CLOCK_GATE_MODEL) \
	  $(SLICE_XCHECK))

xcheck-slice-netlist: $(XCHECK_SLICE_NETLIST) $(KIT_MODELS_OTHER)
	$(call simulate,xcheck_slice_netlist,slice_xcheck,$(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) \
	  $(KIT_MODELS) $(XCHECK_SLICE_NETLIST) $(SLICE_XCHECK))

# After stitching, scan_out is the last flop of its chain, so this is where it can first be unknown.
xcheck-slice-placed: $(XCHECK_SLICE_PLACED_NETLIST) $(KIT_MODELS_OTHER)
	$(call simulate,xcheck_slice_placed,slice_xcheck,$(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) \
	  $(KIT_MODELS) $(XCHECK_SLICE_PLACED_NETLIST) $(SLICE_XCHECK))

xcheck-top-rtl:
	$(call simulate,xcheck_top_rtl,top_xcheck,$(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) \
	  $(wildcard $(PROJECT_ROOT)/rtl/lib/sf_*.sv) $(SLICE_RTL) $(TOP_RTL) $(CLOCK_GATE_MODEL) \
	  $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $(TOP_XCHECK))

# The RTL run is optimistic where a case or an if meets an unknown select; the netlist run is not.
xcheck-top-netlist: $(XCHECK_TOP_NETLIST) $(XCHECK_SLICE_NETLIST) $(KIT_MODELS_OTHER)
	$(call simulate,xcheck_top_netlist,top_xcheck,$(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) \
	  $(KIT_MODELS) $(XCHECK_SLICE_NETLIST) $(XCHECK_TOP_NETLIST) $(TOP_XCHECK))

# Slice ports at the edges that sample rst_n low, on the RTL and on the synthesized and placed netlists
SLICE_PORT_RESET = $(PROJECT_ROOT)/tests/port_reset/slice_port_reset.sv
PORT_RESET_LOG ?= port_reset_slice

.PHONY: port-reset port-reset-slice-rtl port-reset-slice-netlist port-reset-slice-placed
port-reset: port-reset-slice-rtl port-reset-slice-netlist port-reset-slice-placed

port-reset-slice-rtl:
	$(call simulate,$(PORT_RESET_LOG)_rtl,slice_port_reset,$(SLICE_SOURCES) $(MACRO_MODEL) $(CLOCK_GATE_MODEL) \
	  $(SLICE_PORT_RESET))

port-reset-slice-netlist: $(XCHECK_SLICE_NETLIST) $(KIT_MODELS_OTHER)
	$(call simulate,$(PORT_RESET_LOG)_netlist,slice_port_reset,$(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) \
	  $(KIT_MODELS) $(XCHECK_SLICE_NETLIST) $(SLICE_PORT_RESET))

port-reset-slice-placed: $(XCHECK_SLICE_PLACED_NETLIST) $(KIT_MODELS_OTHER)
	$(call simulate,$(PORT_RESET_LOG)_placed,slice_port_reset,$(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) \
	  $(KIT_MODELS) $(XCHECK_SLICE_PLACED_NETLIST) $(SLICE_PORT_RESET))

# Dirty EVICTs against the pending credits, at the top's ports, on the RTL. The second target plants the
# fault of tests/faults/dirty_ok_or.patch in a copy of the core port and passes only when the bench
# reports its failure; a crash or a missing FAIL line fails it.
TOP_DIRTY_EVICT = $(PROJECT_ROOT)/tests/credits/top_dirty_evict.sv
TOP_DIRTY_EVICT_RTL = $(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) $(wildcard $(PROJECT_ROOT)/rtl/lib/sf_*.sv) \
	$(SLICE_RTL) $(CLOCK_GATE_MODEL) $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
DIRTY_EVICT_FAULT = $(VERIFY_BUILD)/dirty_evict_fault

.PHONY: dirty-evict dirty-evict-fault
dirty-evict:
	$(call simulate,dirty_evict,top_dirty_evict,$(TOP_DIRTY_EVICT_RTL) $(TOP_RTL) $(TOP_DIRTY_EVICT))

dirty-evict-fault:
	rm -rf $(DIRTY_EVICT_FAULT)
	mkdir -p $(DIRTY_EVICT_FAULT)/rtl/top $(VERIFY_LOGS)
	cp $(PROJECT_ROOT)/rtl/top/sf_core_port.sv $(DIRTY_EVICT_FAULT)/rtl/top/
	patch -p1 -d $(DIRTY_EVICT_FAULT) < $(PROJECT_ROOT)/tests/faults/dirty_ok_or.patch
	timeout $(VERIFY_TIMEOUT_S) $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(SIMULATION_THREADS) \
	  --top top_dirty_evict $(TOP_DIRTY_EVICT_RTL) $(filter-out %/sf_core_port.sv,$(TOP_RTL)) \
	  $(DIRTY_EVICT_FAULT)/rtl/top/sf_core_port.sv $(TOP_DIRTY_EVICT) > $(VERIFY_LOGS)/dirty_evict_fault.log 2>&1 \
	  || true
	! grep -E '^[A-Z ]+ PASS' $(VERIFY_LOGS)/dirty_evict_fault.log \
	  || { echo "dirty-evict-fault: the bench passed with the fault planted"; false; }
	grep -E '^ERROR at cycle' $(VERIFY_LOGS)/dirty_evict_fault.log
	grep -E '^DIRTY EVICT FAIL' $(VERIFY_LOGS)/dirty_evict_fault.log \
	  || { tail -20 $(VERIFY_LOGS)/dirty_evict_fault.log; echo "dirty-evict-fault: no FAIL line"; false; }

# Each one-line mutant of tests/faults/dirty_evict_mutants.txt in its own copy of the core port: the
# expression must change the file, and the bench must fail on it
DIRTY_EVICT_MUTANTS = $(VERIFY_BUILD)/dirty_evict_mutants
DIRTY_EVICT_MUTANT_LIST ?= $(PROJECT_ROOT)/tests/faults/dirty_evict_mutants.txt

.PHONY: dirty-evict-mutants
dirty-evict-mutants:
	rm -rf $(DIRTY_EVICT_MUTANTS)
	mkdir -p $(DIRTY_EVICT_MUTANTS)
	status=0; index=0; \
	while IFS= read -r expression; do \
	  case "$$expression" in '#'*|'') continue;; esac; \
	  index=$$((index + 1)); folder=$(DIRTY_EVICT_MUTANTS)/$$index; mkdir -p $$folder; \
	  sed -e "$$expression" $(PROJECT_ROOT)/rtl/top/sf_core_port.sv > $$folder/sf_core_port.sv; \
	  if cmp -s $(PROJECT_ROOT)/rtl/top/sf_core_port.sv $$folder/sf_core_port.sv; then \
	    echo "mutant $$index: the expression changes nothing: $$expression"; status=1; continue; fi; \
	  timeout $(VERIFY_TIMEOUT_S) $(SIMULATOR) sim --timescale 1ns/1ps -nospecify --threads $(SIMULATION_THREADS) \
	    --top top_dirty_evict $(TOP_DIRTY_EVICT_RTL) $(filter-out %/sf_core_port.sv,$(TOP_RTL)) \
	    $$folder/sf_core_port.sv $(TOP_DIRTY_EVICT) > $$folder/bench.log 2>&1; \
	  if grep -qE '^[A-Z ]+ PASS' $$folder/bench.log; then echo "mutant $$index: survives: $$expression"; status=1; \
	  elif grep -qE '^DIRTY EVICT FAIL' $$folder/bench.log; then \
	    echo "mutant $$index: caught, $$(grep -c '^ERROR at cycle' $$folder/bench.log) errors: $$expression"; \
	  else echo "mutant $$index: no verdict (see $$folder/bench.log): $$expression"; status=1; fi; \
	done < $(DIRTY_EVICT_MUTANT_LIST); \
	echo "dirty-evict-mutants: $$index mutants"; exit $$status

# Scan shift through every chain of the placed slice
SLICE_SCAN_NETLIST ?= $(SLICE_PLACED_NETLIST)

slice-scan-shift: $(SLICE_SCAN_NETLIST) $(KIT_MODELS_OTHER)
	$(call simulate,slice_scan_shift,slice_scan_shift,$(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) \
	  $(KIT_MODELS) $(SLICE_SCAN_NETLIST) $(PROJECT_ROOT)/tests/scan/slice_scan_shift.sv, \
	  +scan_flops=$$(grep -cE '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ ' $(SLICE_SCAN_NETLIST)))

# Scan shift through every chain of the placed top, with the slice netlist in each of its four places.
# TOP_SCAN_SLICE_NETLIST may name the routed slice instead (6_final.v of the slice flow), which is the
# one the top's abstract was made from.
TOP_REPAIRED_SOURCE ?= $(PROJECT_ROOT)/build/flow_top/results/asap7/snoop_filter/base/3_6_place_repaired.odb
TOP_REPAIRED_COPY = $(VERIFY_BUILD)/top/3_6_place_repaired.odb
TOP_PLACED_NETLIST = $(VERIFY_BUILD)/top/placed.v
TOP_SCAN_NETLIST ?= $(TOP_PLACED_NETLIST)
TOP_SCAN_SLICE_NETLIST ?= $(SLICE_PLACED_NETLIST)
SCAN_FLOP_CELLS = '^ *SDFH[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ '
UNSCANNED_CELLS = '^ *(ASYNC_DFF|DFF|SDFL|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+ '

# The repaired database is copied, and the copy changes only when the flow's database does. No rule
# names the flow's file, so this never starts the placement, and fails while the file is missing.
$(TOP_REPAIRED_COPY): FORCE
	@test -f $(TOP_REPAIRED_SOURCE) \
	  || { echo "$(TOP_REPAIRED_SOURCE) is missing: run the top's placement and repair first"; false; }
	@mkdir -p $(dir $@)
	@if ! cmp -s $(TOP_REPAIRED_SOURCE) $@; then cp $(TOP_REPAIRED_SOURCE) $@; echo "$(notdir $@): copied"; fi

$(TOP_PLACED_NETLIST): $(TOP_REPAIRED_COPY) $(PROJECT_ROOT)/flow/write_placed_netlist.tcl
	PLACED_DB=$< PLACED_NETLIST=$@ $(LAYOUT) -exit -no_init -threads $(NUM_CORES) \
	  $(PROJECT_ROOT)/flow/write_placed_netlist.tcl > $(dir $@)placed_netlist.log 2>&1 \
	  || (tail -20 $(dir $@)placed_netlist.log; rm -f $@; false)

top-scan-shift: $(TOP_SCAN_NETLIST) $(TOP_SCAN_SLICE_NETLIST) $(KIT_MODELS_OTHER)
	$(call simulate,top_scan_shift,top_scan_shift,$(PROJECT_ROOT)/rtl/sf_pkg.sv $(MACRO_MODEL) \
	  $(KIT_MODELS) $(TOP_SCAN_SLICE_NETLIST) $(TOP_SCAN_NETLIST) $(PROJECT_ROOT)/tests/scan/top_scan_shift.sv, \
	  +top_scan_flops=$$(grep -cE $(SCAN_FLOP_CELLS) $(TOP_SCAN_NETLIST)) \
	  +slice_scan_flops=$$(grep -cE $(SCAN_FLOP_CELLS) $(TOP_SCAN_SLICE_NETLIST)) \
	  +unscanned_flops=$$(cat $(TOP_SCAN_NETLIST) $(TOP_SCAN_SLICE_NETLIST) | grep -cE $(UNSCANNED_CELLS)))
