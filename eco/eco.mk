# Late change: the RTL, bench, case and reference-model patch on a copy of the frozen sources

ECO_SOURCE = $(PROJECT_ROOT)/build/eco/src
ECO_PATCH = $(PROJECT_ROOT)/eco/late_change.patch
ECO_JOBS ?= 2

.PHONY: eco-source eco-cases eco-function eco-function-slice eco-function-top

# The copy is a repository of its own, so that git apply can fall back to a three-way merge against the
# frozen blobs, which it finds in this repository's objects, once the frozen RTL has moved on.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)/flow/filter_slice $(ECO_SOURCE)/flow/snoop_filter $(ECO_SOURCE)/doc
	cp -r rtl tb tests model designs constraints signoff $(ECO_SOURCE)/
	cp flow/filter_slice/config.mk $(ECO_SOURCE)/flow/filter_slice/
	cp flow/snoop_filter/config.mk $(ECO_SOURCE)/flow/snoop_filter/
	cp doc/plan.rst $(ECO_SOURCE)/doc/
	cd $(ECO_SOURCE) && git init -q && git add -A \
	  && git -c user.name=eco -c user.email=eco@localhost commit -q -m "frozen sources"
	cd $(ECO_SOURCE) && GIT_ALTERNATE_OBJECT_DIRECTORIES=$$(cd $(PROJECT_ROOT) && git rev-parse --path-format=absolute --git-common-dir)/objects \
	  git apply --3way $(ECO_PATCH)
	cp eco/filter_slice_eco.json $(ECO_SOURCE)/designs/
	cp eco/filter_slice_eco.toml $(ECO_SOURCE)/signoff/

# Regenerates the patched copy's cases, which must equal those that the patch carries
eco-cases: eco-source
	cd $(ECO_SOURCE) && python3 tests/gen_slice_cases.py --late-change && python3 tests/cases/top/make_filter_cases.py --late-change
	cd $(ECO_SOURCE) && git diff --quiet -- tests/cases || { echo "eco-cases: the patch's cases differ from the generator's"; exit 1; }

# Function checks of the ECO design on the patched copy. The top's configuration is the frozen one, since
# only the slice's RTL and the benches change.
eco-function: eco-function-slice eco-function-top

eco-function-slice: eco-source
	cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/filter_slice_eco.toml -j $(ECO_JOBS) --only design,bench,coverage,mutants \
	  --out $(PROJECT_ROOT)/build/signoff/slice_eco_fn

eco-function-top: eco-source
	cd $(ECO_SOURCE) && $(SIGNOFF) run signoff/snoop_filter.toml -j $(ECO_JOBS) --only design,bench \
	  --out $(PROJECT_ROOT)/build/signoff/top_eco_fn
