BUILD ?= $(CURDIR)/../build/murphi
LIMIT := 300

# The drain check needs a model without reset, because a reset empties every
# table at once, and at two entries to keep the liveness proof short.
DRAIN := -e 's/ENTRY_COUNT: 3;/ENTRY_COUNT: 2;/' \
         -e 's/RESET_ENABLED: true;/RESET_ENABLED: false;/' \
         -e 's/CHECK_DRAIN: false;/CHECK_DRAIN: true;/'

MODELS := idir_message idir_message_drain idir_pipeline

.PHONY: model clean FORCE

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

$(BUILD):
	mkdir -p $@

$(BUILD)/idir_message.m $(BUILD)/idir_pipeline.m: $(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

$(BUILD)/idir_message_drain.m: idir_message.m | $(BUILD)
	sed $(DRAIN) $< > $@
	grep -q 'CHECK_DRAIN: true;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	rumur --threads 4 --output $@ $<

$(BUILD)/%.exe: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.exe FORCE
	rm -f $@
	start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log; status=$$?; \
	end=$$(date +%s); \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(BUILD)/$*.log | sed "s/^[[:space:]]*/$*: /"; \
	echo "$*: $$((end - start)) s, exit $$status"; \
	test $$status -eq 0 && grep -q 'No error found' $(BUILD)/$*.log
	touch $@

clean:
	rm -rf $(BUILD)

FORCE:
