# Flat timing and clock arrival across the slice and the top, from both levels' sign-off outputs

FLAT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

SLICE_SIGNOFF_OUT ?= build/signoff/filter_slice
TOP_SIGNOFF_OUT ?= build/signoff/snoop_filter
FLAT_OUT ?= build/flat
FLAT_SDC_DIR ?= constraints/snoop_filter
STA ?= sta
PYTHON ?= python3

FLAT_MODES = func shift
FLAT_CORNERS = SS FF
FLAT_SESSIONS = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(mode)_$(corner)))

# Platform Liberty, named as the platform's WC_NLDM_LIB_FILES and BC_NLDM_LIB_FILES name it
FLAT_LIB_DIR ?= /opt/orfs/flow/platforms/asap7/lib/NLDM
flat_liberty = $(foreach vt,RVT LVT SLVT, \
	$(FLAT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLAT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(FLAT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(FLAT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(FLAT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
	$(FLAT_LIB_DIR)/fakeregfile_64x64.lib

flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))
flat_inputs = $(SLICE_SIGNOFF_OUT)/layout/final.v $(TOP_SIGNOFF_OUT)/layout/final.v \
	$(SLICE_SIGNOFF_OUT)/parasitics/$(call flat_corner,$(1)).spef \
	$(TOP_SIGNOFF_OUT)/parasitics/$(call flat_corner,$(1)).spef \
	$(FLAT_SDC_DIR)/$(call flat_mode,$(1)).sdc \
	$(call flat_liberty,$(call flat_corner,$(1)))

.PHONY: flat-timing clock-report flat-force

# Rerun the sessions whenever the chosen inputs change, not only when they are newer
$(FLAT_OUT)/inputs.txt: flat-force
	@mkdir -p $(@D)
	@echo "$(abspath $(SLICE_SIGNOFF_OUT)) $(abspath $(TOP_SIGNOFF_OUT)) $(abspath $(FLAT_SDC_DIR))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# One sta session per mode and corner. A failed session leaves no done file, so the summary fails and
# the next make runs it again.
define flat_session
$(FLAT_OUT)/$(1)/done: $(call flat_inputs,$(1)) $(FLAT_FLOW_DIR)/flat_timing.tcl $(FLAT_OUT)/inputs.txt
	rm -rf $(FLAT_OUT)/$(1)
	mkdir -p $(FLAT_OUT)/$(1)
	FLAT_MODE=$(call flat_mode,$(1)) FLAT_CORNER=$(call flat_corner,$(1)) \
	FLAT_LIBERTY="$(call flat_liberty,$(call flat_corner,$(1)))" \
	FLAT_SDC=$(FLAT_SDC_DIR)/$(call flat_mode,$(1)).sdc FLAT_REPORTS=$(FLAT_OUT)/$(1) \
	SLICE_SIGNOFF_OUT=$(SLICE_SIGNOFF_OUT) TOP_SIGNOFF_OUT=$(TOP_SIGNOFF_OUT) \
	$(STA) -no_splash -exit $(FLAT_FLOW_DIR)/flat_timing.tcl > $(FLAT_OUT)/$(1)/sta.log 2>&1; \
	echo $$$$? > $(FLAT_OUT)/$(1)/status; \
	if [ "$$$$(cat $(FLAT_OUT)/$(1)/status)" = 0 ]; then touch $$@; fi
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(session))))

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/done)
	$(PYTHON) $(FLAT_FLOW_DIR)/flat_summary.py timing --out $(FLAT_OUT)/summary.txt \
	  --slice $(SLICE_SIGNOFF_OUT) --top $(TOP_SIGNOFF_OUT) \
	  $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session))

clock-report: $(FLAT_OUT)/func_SS/done $(FLAT_OUT)/func_FF/done
	$(PYTHON) $(FLAT_FLOW_DIR)/flat_summary.py clock --out $(FLAT_OUT)/clock_report.txt \
	  --slice $(SLICE_SIGNOFF_OUT) --top $(TOP_SIGNOFF_OUT) \
	  $(FLAT_OUT)/func_SS $(FLAT_OUT)/func_FF

# The same sessions for the ECO design: the ECO slice's netlist and parasitics in the frozen top, from
# both ECO sign-off runs
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) flat-timing clock-report SLICE_SIGNOFF_OUT=build/signoff/filter_slice_eco \
	  TOP_SIGNOFF_OUT=build/signoff/snoop_filter_eco FLAT_OUT=build/flat_eco
