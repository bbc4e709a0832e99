# Protocol models

RUMUR ?= rumur
CC ?= cc
BUILD ?= ../build/model
MODELS := hyp_messages sched_pipeline

.PHONY: all clean
.DELETE_ON_ERROR:

all: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) --quiet --threads 4 --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Fail on any error, and on a run longer than five minutes
$(BUILD)/%.pass: $(BUILD)/%
	@echo "model $*: checking"
	@timeout 300 $< > $(BUILD)/$*.log; status=$$?; \
	  grep -E 'No error found|error\(s\) found|states, ' $(BUILD)/$*.log | tail -n 2; \
	  if [ $$status -ne 0 ]; then echo "model $*: FAIL (exit $$status, see $(BUILD)/$*.log)"; exit 1; fi
	@grep -q 'No error found' $(BUILD)/$*.log
	@echo "model $*: pass"
	@touch $@

clean:
	rm -rf $(BUILD)
