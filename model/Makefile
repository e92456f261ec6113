MODEL_BUILD ?= ../build/model
MODEL_THREADS ?= 2
RUMUR ?= rumur
MODEL_CC ?= cc
MODEL_CFLAGS ?= -O2 -mcx16

# variants: source model and the constants that differ from it
checks := switchover pipeline pipeline_tag pipeline_shared_write
faults := switchover_short_lead switchover_off_phase switchover_slow_reply
faults += pipeline_old_map pipeline_short_lead pipeline_hold_write pipeline_deep_hold

source_switchover := switchover
source_pipeline := pipeline
source_pipeline_tag := pipeline
source_pipeline_shared_write := pipeline
source_switchover_short_lead := switchover
source_switchover_off_phase := switchover
source_switchover_slow_reply := switchover
source_pipeline_old_map := pipeline
source_pipeline_short_lead := pipeline
source_pipeline_hold_write := pipeline
source_pipeline_deep_hold := pipeline

set_pipeline_tag := TAG_ADDRESSED=1
set_pipeline_shared_write := SHARED_WRITE=1
set_switchover_short_lead := FAULT=1
set_switchover_off_phase := FAULT=2
set_switchover_slow_reply := CROSSING=3
set_pipeline_old_map := FAULT=1
set_pipeline_short_lead := FAULT=2
set_pipeline_hold_write := FAULT=3
set_pipeline_deep_hold := FAULT=4

# the error each fault variant must report
expect_switchover_short_lead := before the fetch landed
expect_switchover_off_phase := after the far end was told|stripe the read differently
expect_switchover_slow_reply := told at or after cycle S|stripe the read differently
expect_pipeline_old_map := wrong lane word
expect_pipeline_short_lead := wrong lane word
expect_pipeline_hold_write := released|not yet released|in its bank
expect_pipeline_deep_hold := released on the wrong cycle|not yet released

variants := $(checks) $(faults)

setting_name = $(word 1,$(subst =, ,$(1)))
setting_value = $(word 2,$(subst =, ,$(1)))

.PHONY: all bad clean FORCE $(checks) $(faults)
.SECONDEXPANSION:

all: $(checks)

bad: $(faults)

$(MODEL_BUILD):
	mkdir -p $@

# model text for one variant, rewritten only when it changes
$(variants:%=$(MODEL_BUILD)/%.m): $(MODEL_BUILD)/%.m: $$(source_$$*).m FORCE | $(MODEL_BUILD)
	@sed -e '' $(foreach s,$(set_$*),-e 's/^  $(call setting_name,$(s)): [0-9]*;/  $(call setting_name,$(s)): $(call setting_value,$(s));/') $< > $@.new
	@$(foreach s,$(set_$*),grep -q '^  $(call setting_name,$(s)): $(call setting_value,$(s));' $@.new &&) true
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(variants:%=$(MODEL_BUILD)/%.c): %.c: %.m
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $@ $<

$(variants:%=$(MODEL_BUILD)/%): %: %.c
	$(MODEL_CC) $(MODEL_CFLAGS) -o $@ $< -lpthread

# a check passes when its verifier finds no error
$(checks): %: $(MODEL_BUILD)/%
	@if $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "$*: pass, $$(grep -A2 'State Space Explored' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"; \
	else \
	  grep -v 'thread [0-9]*:\|further liveness' $(MODEL_BUILD)/$*.log | head -n 60; \
	  echo "$*: FAIL, log in $(MODEL_BUILD)/$*.log"; \
	  exit 1; \
	fi

# a fault variant passes when its verifier reports the expected error
$(faults): %: $(MODEL_BUILD)/%
	@if $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "$*: NOT CAUGHT, the model misses this fault"; \
	  exit 1; \
	fi; \
	found="$$(grep -A2 'error trace for\|violated' $(MODEL_BUILD)/$*.log | grep -v 'error trace for\|^[[:space:]]*$$' | head -n 1 | sed 's/^[[:space:]]*//')"; \
	if echo "$$found" | grep -Eq '$(expect_$*)'; then \
	  echo "$*: caught, $$found"; \
	else \
	  echo "$*: WRONG ERROR, $$found"; \
	  exit 1; \
	fi

FORCE:

clean:
	rm -rf $(MODEL_BUILD)
