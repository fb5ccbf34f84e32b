BUILD ?= ../build/model
RUMUR ?= rumur
CC = gcc
THREADS ?= 4

.PHONY: all faults tools clean
.SECONDARY:

all: tools $(BUILD)/messages.pass $(BUILD)/pipeline.pass

tools:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found, install the rumur package"; exit 1; }
	@command -v $(CC) >/dev/null || { echo "$(CC) not found"; exit 1; }

# MODELS

$(BUILD)/%.c: %.m | tools
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c | tools
	$(CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error or a deadlock. The summary line is
# checked as well, so that a verifier that stops early never passes.
$(BUILD)/%.pass: $(BUILD)/%
	rm -f $@
	@echo "checking $*"
	@start=$$(date +%s); \
	if ! $< > $(BUILD)/$*.log 2>&1; then tail -n 60 $(BUILD)/$*.log; echo "$*: model check failed"; exit 1; fi; \
	grep -q "No error found" $(BUILD)/$*.log || { echo "$*: no verdict in $(BUILD)/$*.log"; exit 1; }; \
	grep -A2 "State Space Explored" $(BUILD)/$*.log | tail -n 1; \
	echo "$*: passed in $$(( $$(date +%s) - start )) s"
	touch $@

# SEEDED FAULTS

# Every variant breaks one rule of the design, and its verifier must report an error.
MESSAGE_FAULTS = drop_after_first_done fill_passes_own_spill ports_open_at_walk
PIPELINE_FAULTS = no_forwarding victim_in_s3 no_far_bypass ports_open_at_walk short_settle queue_passed_while_spill_wait late_head_parks

messages_drop_after_first_done = s/return forall b: bank_t do done_taken\[b\] end;/return exists b: bank_t do done_taken[b] end;/
messages_fill_passes_own_spill = s/ & !in_spill_buffer(b, x);/;/
messages_ports_open_at_walk = s/return !bank\[b\].closed$$/return !(bank[b].closed \& bank[b].walk_pending)/
pipeline_no_forwarding = s/if s3.writes \& s3.way = w then/if false then/
pipeline_victim_in_s3 = s/ \& !(s3.writes \& s3.way = w)//
pipeline_no_far_bypass = s/s2_far := s3.tag_write;/s2_far := false;/
pipeline_ports_open_at_walk = s/close := command | releasing |/close := command | walk_pending | walking |/
pipeline_short_settle = s/SETTLE: 3;/SETTLE: 2;/
pipeline_queue_passed_while_spill_wait = s/return exists k: slot_t do k < queue_count & queue\[k\].line = o.line end;/return !spill_wait \& exists k: slot_t do k < queue_count \& queue[k].line = o.line end;/
pipeline_late_head_parks = s/ \& !queue\[0\].behind;/;/

faults: tools $(MESSAGE_FAULTS:%=$(BUILD)/messages_%.found) $(PIPELINE_FAULTS:%=$(BUILD)/pipeline_%.found)

$(BUILD)/messages_%.m: messages.m
	mkdir -p $(BUILD)
	sed -e '$(messages_$*)' $< > $@
	! cmp -s $< $@

$(BUILD)/pipeline_%.m: pipeline.m
	mkdir -p $(BUILD)
	sed -e '$(pipeline_$*)' $< > $@
	! cmp -s $< $@

$(BUILD)/%.c: $(BUILD)/%.m | tools
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.found: $(BUILD)/%
	rm -f $@
	@if $< > $(BUILD)/$*.log 2>&1; then echo "$*: the seeded fault was not found"; exit 1; fi
	grep -q "error trace for the error" $(BUILD)/$*.log
	@grep -A2 "error trace for the error" $(BUILD)/$*.log | tail -n 1
	touch $@

clean:
	rm -rf $(BUILD)
