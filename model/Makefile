# Murphi models of the snoop filter protocol (Debian package rumur)

RUMUR ?= rumur
CC ?= cc
BUILD := ../build/model
THREADS := 4
TIME_LIMIT := 300
CFLAGS_MODEL := -std=c11 -O2 -mcx16

MODELS := messages pipeline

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

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

# Each case turns one fix or contract off and expects its counterexample:
# model, constant, words of the expected error (underscores for spaces).
# One thread keeps the search order, and so the trace, the same every run.
FLAW_CASES := \
  messages,WRITE_BACK_ANSWERS_SNOOPS,valid_copies_hold_the_latest_data \
  messages,WRITE_BACK_YIELDS_TO_INVALIDATE,valid_copies_hold_the_latest_data \
  pipeline,FIX_CREDIT_AFTER_COMPARE,system_snoops_fit_their_slots \
  pipeline,FIX_REPLAY_BY_AGE,sent_back_to_wait_too_often

model-flaws:
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found: apt-get install rumur"; exit 1; }
	@mkdir -p $(BUILD)
	@fail=0; \
	for case in $(FLAW_CASES); do \
	  model=$${case%%,*}; \
	  rest=$${case#*,}; \
	  constant=$${rest%%,*}; \
	  expected=$$(echo $${rest#*,} | tr _ ' '); \
	  name=$$model-without-$$constant; \
	  sed "s/^  $$constant : true;/  $$constant : false;/" murphi/$$model.m > $(BUILD)/$$name.m; \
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
