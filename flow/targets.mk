# Targets of the specification that the sign-off command does not judge, read from each level's sign-off output
SLICE_SIGNOFF_OUT ?= build/signoff/filter_slice
TOP_SIGNOFF_OUT ?= build/signoff/snoop_filter
SLICE_SIGNOFF_CONFIG ?= signoff/filter_slice.toml
TOP_SIGNOFF_CONFIG ?= signoff/snoop_filter.toml
TARGETS_SLICE_LEF ?= build/flow_top/slice/filter_slice.lef
TARGETS_PLATFORM_LEF ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef
TARGETS_OUT ?= build/targets

.PHONY: check-targets

check-targets:
	mkdir -p $(TARGETS_OUT)
	rm -f $(TARGETS_OUT)/report.txt
	PYTHONDONTWRITEBYTECODE=1 python3 flow/check_targets.py \
	  --slice-out $(SLICE_SIGNOFF_OUT) --top-out $(TOP_SIGNOFF_OUT) \
	  --slice-config $(SLICE_SIGNOFF_CONFIG) --top-config $(TOP_SIGNOFF_CONFIG) \
	  --slice-lef $(TARGETS_SLICE_LEF) --platform-lef $(TARGETS_PLATFORM_LEF) \
	  --report $(TARGETS_OUT)/report.txt

# The same targets for the ECO design, from both ECO sign-off runs
.PHONY: check-targets-eco
check-targets-eco:
	$(MAKE) check-targets SLICE_SIGNOFF_OUT=build/signoff/filter_slice_eco TOP_SIGNOFF_OUT=build/signoff/snoop_filter_eco \
	  SLICE_SIGNOFF_CONFIG=signoff/filter_slice_eco.toml TOP_SIGNOFF_CONFIG=signoff/snoop_filter_eco.toml \
	  TARGETS_SLICE_LEF=build/flow_top_eco/slice/filter_slice.lef TARGETS_OUT=build/targets_eco
