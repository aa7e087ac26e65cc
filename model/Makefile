# Murphi models of the snoop filter protocol (Debian package rumur)

RUMUR ?= rumur
CC ?= cc
BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
CFLAGS_MODEL := -std=c11 -O2 -mcx16

# The closed design's models, then those of the late change, made from the same files with LATE_CHANGE
# set (and a second slot for core 0 in the pipeline)
MODELS := messages pipeline messages_late pipeline_late

.PHONY: model model-flaws clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.verifier)
	@fail=0; \
	for name in $(MODELS); do \
	  status=0; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name.verifier > $(BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -h "rules fired in" $(BUILD)/$$name.log | sed "s/^[[:space:]]*/$$name: /"; \
	  if [ $$status -eq 124 ]; then \
	    echo "$$name: FAIL, no result within $(TIME_LIMIT) s"; fail=1; \
	  elif [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$$name.log; then \
	    sed -n '/error trace for/,+2p' $(BUILD)/$$name.log; \
	    echo "$$name: FAIL, trace in $(BUILD)/$$name.log"; fail=1; \
	  else \
	    echo "$$name: PASS"; \
	  fi; \
	done; \
	exit $$fail

$(BUILD)/%.c: murphi/%.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%_late.m: murphi/%.m
	mkdir -p $(BUILD)
	sed -e "s/^  LATE_CHANGE : false;/  LATE_CHANGE : true;/" -e "s/^  FIRST_CORE_SLOTS : 1;/  FIRST_CORE_SLOTS : 2;/" $< > $@
	grep -q "^  LATE_CHANGE : true;" $@ || { echo "$@: LATE_CHANGE not set"; rm -f $@; exit 1; }

$(BUILD)/%_late.c: $(BUILD)/%_late.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# Each case turns one fix or contract off and expects its counterexample:
# model, constant, words of the expected error (underscores for spaces).
# One thread keeps the search order, and so the trace, the same every run.
FLAW_CASES := \
  messages,WRITE_BACK_ANSWERS_SNOOPS,valid_copies_hold_the_latest_data \
  messages,WRITE_BACK_YIELDS_TO_INVALIDATE,valid_copies_hold_the_latest_data \
  pipeline,FIX_CREDIT_AFTER_COMPARE,system_snoops_fit_their_slots \
  pipeline,FIX_REPLAY_BY_AGE,sent_back_to_wait_too_often \
  messages_late,EVICTING_COUNTS_AS_HOLDER,valid_copies_hold_the_latest_data \
  pipeline_late,FIX_EVICTING_IN_STAGE_B,compare_gave_a_state_other_than \
  pipeline_late,FIX_OWN_EVICT_NOT_OLDER,lookup_held_behind_a_waiter \
  pipeline_late,FIX_EXEMPTION_SEES_EVICT_DONE,lookup_passed_an_older_waiter

model-flaws: $(BUILD)/messages_late.m $(BUILD)/pipeline_late.m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(BUILD)
	@fail=0; \
	for case in $(FLAW_CASES); do \
	  model=$${case%%,*}; \
	  rest=$${case#*,}; \
	  constant=$${rest%%,*}; \
	  expected=$$(echo $${rest#*,} | tr _ ' '); \
	  name=$$model-without-$$constant; \
	  source=murphi/$$model.m; [ -e $$source ] || source=$(BUILD)/$$model.m; \
	  sed "s/^  $$constant : true;/  $$constant : false;/" $$source > $(BUILD)/$$name.m; \
	  if ! grep -q "^  $$constant : false;" $(BUILD)/$$name.m; then \
	    echo "$$name: FAIL, constant $$constant not found"; fail=1; continue; \
	  fi; \
	  $(RUMUR) --quiet --threads 1 --output $(BUILD)/$$name.c $(BUILD)/$$name.m \
	    && $(CC) $(CFLAGS_MODEL) -o $(BUILD)/$$name.verifier $(BUILD)/$$name.c -lpthread \
	    || { echo "$$name: FAIL, verifier not built"; fail=1; continue; }; \
	  timeout $(TIME_LIMIT) $(BUILD)/$$name.verifier > $(BUILD)/$$name.log 2>&1; \
	  if grep -q "$$expected" $(BUILD)/$$name.log; then \
	    echo "$$name: counterexample found ($$expected), trace in $(BUILD)/$$name.log"; \
	  else \
	    echo "$$name: FAIL, expected \"$$expected\""; fail=1; \
	  fi; \
	done; \
	exit $$fail

clean:
	rm -rf $(BUILD)
