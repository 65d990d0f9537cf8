MODEL_SOURCE := model
MODEL_BUILD := build/model
MODEL_NAMES := pipeline pipeline_early pipeline_others messages
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS := -O2 -mcx16

.PHONY: model model-clean model-no-room model-no-deferral
.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier) $(MODEL_BUILD)/pipeline_others_no_room.c $(MODEL_BUILD)/pipeline_others_no_room.verifier $(MODEL_BUILD)/pipeline_others_no_deferral.c $(MODEL_BUILD)/pipeline_others_no_deferral.verifier

model: model-clean $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)
	@cat $(MODEL_NAMES:%=$(MODEL_BUILD)/%.result)

model-clean:
	rm -rf $(MODEL_BUILD)
	mkdir -p $(MODEL_BUILD)

$(MODEL_BUILD)/%.c: $(MODEL_SOURCE)/%.m | model-clean
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuttering --output $@ $<

# the same pipeline with the look-ahead read one cycle earlier and no reservation cycle
$(MODEL_BUILD)/pipeline_early.m: $(MODEL_SOURCE)/pipeline.m | model-clean
	sed 's/^  EARLY: 0;/  EARLY: 1;/' $< > $@
	grep -q '^  EARLY: 1;' $@

# the pipeline with other containers' look-ahead reads
$(MODEL_BUILD)/pipeline_others.m: $(MODEL_SOURCE)/pipeline.m | model-clean
	sed 's/^  OTHERS: 0;/  OTHERS: 1;/' $< > $@
	grep -q '^  OTHERS: 1;' $@

# the same with release 1.1's append and look-ahead rules, which must overflow a link write buffer;
# its takes also wait without bound, so their bound is set beyond the depth of the overflow
$(MODEL_BUILD)/pipeline_others_no_room.m: $(MODEL_SOURCE)/pipeline.m | model-clean
	sed -e 's/^  OTHERS: 0;/  OTHERS: 1;/' -e 's/^  LINK_ROOM: 1;/  LINK_ROOM: 0;/' -e 's/^  DEFERRAL: 1;/  DEFERRAL: 0;/' \
	  -e 's/^  TAKE_BOUND: .*/  TAKE_BOUND: 20;/' $< > $@
	grep -q '^  OTHERS: 1;' $@
	grep -q '^  LINK_ROOM: 0;' $@
	grep -q '^  DEFERRAL: 0;' $@
	grep -q '^  TAKE_BOUND: 20;' $@

# the same with release 1.2's look-ahead rule, whose takes must wait beyond the bound
$(MODEL_BUILD)/pipeline_others_no_deferral.m: $(MODEL_SOURCE)/pipeline.m | model-clean
	sed -e 's/^  OTHERS: 0;/  OTHERS: 1;/' -e 's/^  DEFERRAL: 1;/  DEFERRAL: 0;/' $< > $@
	grep -q '^  OTHERS: 1;' $@
	grep -q '^  DEFERRAL: 0;' $@

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a search cut short by the time limit has no summary line, so it fails like an error
$(MODEL_BUILD)/%.result: $(MODEL_BUILD)/%.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(abspath $<) > $(MODEL_BUILD)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$*.log | tail -n 1); \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$*.log || [ -z "$$states" ]; then \
	  echo "$*: FAIL (exit $$status after $$seconds s, see $(MODEL_BUILD)/$*.log)"; exit 1; \
	fi; \
	echo "$*: $$states states, $$seconds s, no error" > $@

model-no-room: model-clean $(MODEL_BUILD)/pipeline_others_no_room.overflow
	@cat $(MODEL_BUILD)/pipeline_others_no_room.overflow

# passes only when the search stops on the overflow, not on another error or the time limit
$(MODEL_BUILD)/pipeline_others_no_room.overflow: $(MODEL_BUILD)/pipeline_others_no_room.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(abspath $<) > $(MODEL_BUILD)/pipeline_others_no_room.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/pipeline_others_no_room.log | tail -n 1); \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ -z "$$states" ] \
	  || ! grep -q 'Assertion failed: .*link write buffer overflow' $(MODEL_BUILD)/pipeline_others_no_room.log \
	  || ! grep -q '^[[:space:]]*1 error(s) found' $(MODEL_BUILD)/pipeline_others_no_room.log; then \
	  echo "pipeline_others_no_room: FAIL, no overflow found (exit $$status after $$seconds s, see $(MODEL_BUILD)/pipeline_others_no_room.log)"; exit 1; \
	fi; \
	echo "pipeline_others_no_room: link write buffer overflow after $$states states, $$seconds s" > $@

model-no-deferral: model-clean $(MODEL_BUILD)/pipeline_others_no_deferral.wait
	@cat $(MODEL_BUILD)/pipeline_others_no_deferral.wait

# passes only when the search stops on the take's wait, not on another error or the time limit
$(MODEL_BUILD)/pipeline_others_no_deferral.wait: $(MODEL_BUILD)/pipeline_others_no_deferral.verifier
	@start=$$(date +%s); \
	timeout $(MODEL_SECONDS) $(abspath $<) > $(MODEL_BUILD)/pipeline_others_no_deferral.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/pipeline_others_no_deferral.log | tail -n 1); \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ] || [ -z "$$states" ] \
	  || ! grep -q 'invariant "take wait behind look-ahead reservations within the bound" failed' $(MODEL_BUILD)/pipeline_others_no_deferral.log \
	  || ! grep -q '^[[:space:]]*1 error(s) found' $(MODEL_BUILD)/pipeline_others_no_deferral.log; then \
	  echo "pipeline_others_no_deferral: FAIL, no take wait beyond the bound (exit $$status after $$seconds s, see $(MODEL_BUILD)/pipeline_others_no_deferral.log)"; exit 1; \
	fi; \
	echo "pipeline_others_no_deferral: take wait beyond the bound after $$states states, $$seconds s" > $@
