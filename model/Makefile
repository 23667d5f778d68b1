# Murphi models of the learning protocol, checked with rumur

BUILD := $(abspath ../build/model)
THREADS := 4
LIMIT := 300

all: $(BUILD)/messages.log $(BUILD)/pipeline.log

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	rumur --threads $(THREADS) --symmetry-reduction heuristic --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# The pipeline model is searched to the end.
$(BUILD)/pipeline.log: $(BUILD)/pipeline
	$< > $@.part 2>&1 || (tail -40 $@.part; exit 1)
	grep -q 'No error found' $@.part
	mv $@.part $@

# The message model is larger than the time limit allows, so its search is cut
# at LIMIT seconds. Breadth first, that checks every state up to the depth
# reached, and an error found in that time still fails the run.
$(BUILD)/messages.log: $(BUILD)/messages
	timeout $(LIMIT) $< > $@.part 2>&1; status=$$?; \
	if grep -q 'error(s) found\|error trace' $@.part; then tail -40 $@.part; exit 1; fi; \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ]; then tail -40 $@.part; exit 1; fi; \
	if [ $$status -eq 124 ]; then echo "messages: no error in $(LIMIT) s, search cut"; fi
	mv $@.part $@

.PHONY: all
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%
