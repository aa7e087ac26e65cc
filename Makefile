# Danburite-SF

SHELL := /bin/bash
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
JOBS ?= 4
# The top's mutants are the longest step of CI, so they get the cores that the slice's flow leaves
TOP_FUNCTION_JOBS ?= 6

.PHONY: help model model-flaws exception-endpoints function function-slice function-top early early-slice early-top \
	ci ci-function ci-layout ci-summary signoff

help:
	@echo "make ci         the checks that run on every landing"
	@echo "make model      the Murphi models (outside CI)"
	@echo "make signoff    every level from a clean checkout to GDS, then sign-off"

# Protocol models
model:
	$(MAKE) -C model

model-flaws:
	$(MAKE) -C model model-flaws

# Bench, mutants and the lock, per level
function: function-slice function-top

function-slice:
	$(SIGNOFF) run signoff/filter_slice.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/filter_slice.function

function-top:
	$(SIGNOFF) run signoff/snoop_filter.toml -j $(TOP_FUNCTION_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/snoop_filter.function

# Constraints and taps before routing
early: early-slice early-top

early-slice:
	$(SIGNOFF) run signoff/filter_slice.toml -j $(JOBS) --early build/flow_slice/placed.def

early-top:
	$(SIGNOFF) run signoff/snoop_filter.toml -j $(JOBS) --early build/flow_top/synth/snoop_filter.v

# Every level from a clean checkout to GDS, then sign-off and the project's own checks, then the ECO.
# After the slice's GDS the work runs in four phases of steps that need only what earlier phases left:
# the slice's sign-off beside the top's layout and the ECO's slice layout, then the top's sign-off beside
# the ECO slice's, then the top with the ECO slice and its sign-off beside the closed design's own checks,
# and last the ECO design's own checks. Every step runs even when an earlier one fails, and the run fails
# at the end if any did. The stage lists name no prerequisites of each other, so each list runs one
# stage at a time.
SLICE_TO_GDS = slice-place slice-cts slice-grt slice-route slice-final slice-routed-def slice-check-routed \
	slice-views
TOP_TO_GDS = top-slice-views top-place top-place-repair top-placed-def top-check-floorplan top-cts top-grt \
	top-route top-route-eco top-route-margin-eco top-route-slew-eco top-final top-routed-def top-unique-vias
TOP_SIGNOFF_JOBS ?= 10
# --record here makes each level's sign-off write its figures to runs/signoff.csv instead of comparing them
SIGNOFF_RECORD ?=
# Threads of the ECO slice's layout, which runs beside the top's layout and the slice's sign-off
ECO_CORES ?= 4

# The late change follows as an ECO on the slice's routed database, with the ECO slice's sign-off, the
# frozen top with the ECO slice and its sign-off, and the ECO design's own checks.
SLICE_ECO_STAGES = slice-eco-synth slice-eco-diff slice-eco-edit slice-eco-paired slice-eco-equiv slice-eco-patch \
	slice-eco-repair slice-eco-final slice-eco-routed-def slice-eco-routed-timing slice-eco-views slice-eco-count
TOP_ECO_STAGES = top-eco-slice-views top-eco-same-abstract top-eco-gds

.PHONY: signoff-slice signoff-top-layout signoff-top signoff-own-checks signoff-eco-slice signoff-eco-slice-layout \
	signoff-eco-slice-run signoff-eco-top signoff-eco-checks
signoff:
	$(MAKE) -j 1 $(SLICE_TO_GDS)
	status=0; \
	$(MAKE) -k -j 3 signoff-slice signoff-top-layout signoff-eco-slice-layout || status=1; \
	$(MAKE) -k -j 2 signoff-top signoff-eco-slice-run || status=1; \
	$(MAKE) -k -j 2 signoff-eco-top signoff-own-checks || status=1; \
	$(MAKE) -k signoff-eco-checks || status=1; \
	exit $$status

signoff-slice:
	$(SIGNOFF) run signoff/filter_slice.toml -j $(JOBS) --out build/signoff/filter_slice $(SIGNOFF_RECORD)
	$(MAKE) -j 1 slice-equiv slice-scan-shift

signoff-top-layout:
	$(MAKE) -j 1 $(TOP_TO_GDS)
	$(MAKE) -j 1 top-scan-shift

signoff-top:
	$(SIGNOFF) run signoff/snoop_filter.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/snoop_filter $(SIGNOFF_RECORD)

signoff-own-checks:
	$(MAKE) -j 1 xcheck port-reset check-targets slice-handoff top-handoff
	$(MAKE) -j 4 flat-timing clock-report

# The ECO's instance count is its last stage, and a count over the target leaves the sign-off to run
signoff-eco-slice:
	status=0; \
	$(MAKE) signoff-eco-slice-layout || status=1; \
	$(MAKE) signoff-eco-slice-run || status=1; \
	exit $$status

signoff-eco-slice-layout:
	$(MAKE) -j 1 $(SLICE_ECO_STAGES) NUM_CORES=$(ECO_CORES)

signoff-eco-slice-run:
	$(SIGNOFF) run signoff/filter_slice_eco.toml -j $(JOBS) --out build/signoff/filter_slice_eco $(SIGNOFF_RECORD)

signoff-eco-top:
	status=0; \
	$(MAKE) -j 1 $(TOP_ECO_STAGES) || status=1; \
	$(SIGNOFF) run signoff/snoop_filter_eco.toml -j $(TOP_SIGNOFF_JOBS) --out build/signoff/snoop_filter_eco $(SIGNOFF_RECORD) || status=1; \
	exit $$status

signoff-eco-checks:
	status=0; \
	$(MAKE) -k -j 1 eco-function-top eco-port-reset check-targets-eco eco-handoff || status=1; \
	$(MAKE) -k -j 4 flat-timing-eco || status=1; \
	exit $$status

# The ECO design alone, from the frozen design's routed databases and sign-off: every step runs, and the
# run fails at the end if any did
.PHONY: signoff-eco
signoff-eco:
	status=0; \
	$(MAKE) -k signoff-eco-slice || status=1; \
	$(MAKE) -k signoff-eco-top || status=1; \
	$(MAKE) -k signoff-eco-checks || status=1; \
	exit $$status

# Every landing: the function checks of both levels beside the slice's layout to placement
CI_STATUS = build/ci
ci:
	rm -rf $(CI_STATUS)
	mkdir -p $(CI_STATUS)
	$(MAKE) -j 3 --output-sync=target -k ci-function-slice ci-function-top ci-layout || true
	$(MAKE) ci-summary

ci-function-slice:
	$(MAKE) function-slice && touch $(CI_STATUS)/function-slice.pass || touch $(CI_STATUS)/function-slice.fail

ci-function-top:
	$(MAKE) function-top && touch $(CI_STATUS)/function-top.pass || touch $(CI_STATUS)/function-top.fail

CI_LAYOUT_STEPS = slice-place slice-placed-def slice-check-floorplan slice-equiv slice-scan-shift \
	early-slice top-synth early-top xcheck port-reset dirty-evict dirty-evict-fault
CI_STEPS = function-slice function-top $(CI_LAYOUT_STEPS)

ci-layout:
	for step in $(CI_LAYOUT_STEPS); do \
	  if $(MAKE) -j1 $$step; then touch $(CI_STATUS)/$$step.pass; else touch $(CI_STATUS)/$$step.fail; fi; \
	done

ci-summary:
	@passed=$$(ls $(CI_STATUS)/*.pass 2>/dev/null | wc -l); failed=$$(ls $(CI_STATUS)/*.fail 2>/dev/null | wc -l); \
	for file in $(CI_STATUS)/*.fail; do [ -e "$$file" ] && echo "failed: $$(basename $$file .fail)"; done; \
	echo "$$passed passed, $$failed failed"; \
	[ "$$failed" -eq 0 ] && [ "$$passed" -eq $(words $(CI_STEPS)) ]

include tools/top.mk
include tools/verify.mk
include tools/handoff.mk
include tools/eco.mk
include tools/top_eco.mk
include flow/targets.mk
include flow/flat/flat.mk

# The top's excepted endpoints by exception, each placed on a reset pin or a clock crossing, from the
# sign-off report
EXCEPTIONS_SIGNOFF ?= build/signoff/snoop_filter
exception-endpoints:
	python3 flow/exception_endpoints.py --report $(EXCEPTIONS_SIGNOFF)/report.json --design designs/snoop_filter.json \
	  --audit func=$(EXCEPTIONS_SIGNOFF)/timing/func/SS/audit.tsv shift=$(EXCEPTIONS_SIGNOFF)/timing/shift/SS/audit.tsv
