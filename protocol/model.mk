# Protocol models, run with rumur outside CI

MODEL_DIR := build/protocol
MODEL_SRC := protocol
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 2
MODEL_TIMEOUT := 300

.PHONY: model

model: $(MODEL_DIR)/messages.pass $(MODEL_DIR)/messages_rule2.fail \
       $(MODEL_DIR)/pipeline.pass $(MODEL_DIR)/pipeline_fault1.fail \
       $(MODEL_DIR)/pipeline_fault2.fail

# broken variants, each switched by one constant
$(MODEL_DIR)/messages_rule2.m: $(MODEL_SRC)/bfc_messages.m
	@mkdir -p $(MODEL_DIR)
	sed 's/BROKEN_RULE2: false;/BROKEN_RULE2: true;/' $< > $@
	grep -q 'BROKEN_RULE2: true;' $@

$(MODEL_DIR)/pipeline_fault%.m: $(MODEL_SRC)/bfc_pipeline.m
	@mkdir -p $(MODEL_DIR)
	sed 's/  FAULT: 0;/  FAULT: $*;/' $< > $@
	grep -q '  FAULT: $*;' $@

$(MODEL_DIR)/messages.m: $(MODEL_SRC)/bfc_messages.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/pipeline.m: $(MODEL_SRC)/bfc_pipeline.m
	@mkdir -p $(MODEL_DIR)
	cp $< $@

$(MODEL_DIR)/%.c: $(MODEL_DIR)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a correct model must pass within the time limit
$(MODEL_DIR)/%.pass: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1
	grep -q 'No error found' $(MODEL_DIR)/$*.log
	grep 'states,' $(MODEL_DIR)/$*.log
	touch $@

# a broken variant must fail on a property, not on a timeout or a crash
$(MODEL_DIR)/%.fail: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIMEOUT) ./$< > $(MODEL_DIR)/$*.log 2>&1; test $$? -ne 124
	grep -q '1 error(s) found' $(MODEL_DIR)/$*.log
	grep -A2 'error trace for' $(MODEL_DIR)/$*.log | tail -1
	touch $@
