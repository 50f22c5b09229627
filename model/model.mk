MODEL_BUILD ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR ?= rumur

model_checks := msg msg_2way msg_banks msg_keep_one pipe pipe_snoops
model_probes := msg_snoop_defer msg_restart_marker msg_retry_granted msg_retry_once \
	msg_stale_recall msg_writeback_first msg_stack_buffer msg_bank_hold msg_writeback_keep msg_writeback_order \
	pipe_pin_bypass pipe_forward pipe_c2_watch pipe_hold_held_new pipe_snoop_spacing pipe_recall_bypass \
	pipe_bank_hold

.PHONY: model model-probes model-clean request-slot request-slot-probe

model: $(model_checks:%=$(MODEL_BUILD)/%.pass) request-slot

model-probes: $(model_probes:%=$(MODEL_BUILD)/%.fail) request-slot-probe

# the request slot's bound on a request read's wait behind snoops, and the same
# search without the slot, which must find no bound
request-slot:
	$(PYTHON) model/request_slot.py
request-slot-probe:
	! $(PYTHON) model/request_slot.py --slot 0

model-clean:
	rm -rf $(MODEL_BUILD)

$(MODEL_BUILD):
	mkdir -p $@

# $(1) name, $(2) source, $(3) sed expressions, $(4) text the variant must then contain
define model_variant
$(MODEL_BUILD)/$(1).m: $(2) | $(MODEL_BUILD)
	sed $(3) $$< > $$@
	grep -q -- '$(4)' $$@
endef

two_way := -e 's/^  WAYS: 1;/  WAYS: 2;/' -e '/^liveness /d'
two_banks := -e 's/^  BANKS: 1;/  BANKS: 2;/' -e 's/^  WAYS: 1;/  WAYS: 2;/' -e '/^liveness /d'
two_snoops := -e 's/^  SNOOPS: 1;/  SNOOPS: 2;/' -e 's/^  QUEUE_DEPTH: 2;/  QUEUE_DEPTH: 1;/' -e 's/^  C2_PAIRS: true;/  C2_PAIRS: false;/'

$(eval $(call model_variant,msg,model/iodc_msg.m,-e 's/^//',SNOOP_DEFER: false;))
$(eval $(call model_variant,msg_2way,model/iodc_msg.m,$(two_way),WAYS: 2;))
$(eval $(call model_variant,msg_banks,model/iodc_msg.m,$(two_banks),BANKS: 2;))
$(eval $(call model_variant,msg_keep_one,model/iodc_msg.m,-e 's/^  WRITEBACK_KEEP: 2;/  WRITEBACK_KEEP: 1;/',WRITEBACK_KEEP: 1;))
$(eval $(call model_variant,pipe,model/iodc_pipe.m,-e 's/^//',C2_WATCH: true;))
$(eval $(call model_variant,pipe_snoops,model/iodc_pipe.m,$(two_snoops),SNOOPS: 2;))

$(eval $(call model_variant,msg_snoop_defer,model/iodc_msg.m,-e 's/^  SNOOP_DEFER: false;/  SNOOP_DEFER: true;/',SNOOP_DEFER: true;))
$(eval $(call model_variant,msg_restart_marker,model/iodc_msg.m,-e 's/^  RESTART_MARKER: true;/  RESTART_MARKER: false;/',RESTART_MARKER: false;))
$(eval $(call model_variant,msg_retry_granted,model/iodc_msg.m,$(two_way) -e 's/^  RETRY_GRANTED: true;/  RETRY_GRANTED: false;/',RETRY_GRANTED: false;))
$(eval $(call model_variant,msg_retry_once,model/iodc_msg.m,$(two_way) -e 's/^  RETRY_ONCE: true;/  RETRY_ONCE: false;/',RETRY_ONCE: false;))
$(eval $(call model_variant,msg_stale_recall,model/iodc_msg.m,-e 's/^  STALE_RECALL_DROP: true;/  STALE_RECALL_DROP: false;/',STALE_RECALL_DROP: false;))
$(eval $(call model_variant,msg_writeback_first,model/iodc_msg.m,-e 's/^  WRITEBACK_FIRST: true;/  WRITEBACK_FIRST: false;/',WRITEBACK_FIRST: false;))
$(eval $(call model_variant,msg_stack_buffer,model/iodc_msg.m,-e 's/^  IOS_WB_DEPTH: RECALL_ENTRIES + WAYS;/  IOS_WB_DEPTH: WAYS;/',IOS_WB_DEPTH: WAYS;))
$(eval $(call model_variant,msg_bank_hold,model/iodc_msg.m,-e '/^liveness /d' -e 's/^  SAME_BANK_HOLD: true;/  SAME_BANK_HOLD: false;/' -e 's/^  WRITEBACK_ORDER: true;/  WRITEBACK_ORDER: false;/',SAME_BANK_HOLD: false;))
$(eval $(call model_variant,msg_writeback_keep,model/iodc_msg.m,-e 's/^  WRITEBACK_KEEP: 2;/  WRITEBACK_KEEP: 0;/',WRITEBACK_KEEP: 0;))
$(eval $(call model_variant,msg_writeback_order,model/iodc_msg.m,$(two_banks) -e 's/^  WRITEBACK_ORDER: true;/  WRITEBACK_ORDER: false;/',WRITEBACK_ORDER: false;))
$(eval $(call model_variant,pipe_pin_bypass,model/iodc_pipe.m,-e 's/^  PIN_BYPASS: true;/  PIN_BYPASS: false;/',PIN_BYPASS: false;))
$(eval $(call model_variant,pipe_forward,model/iodc_pipe.m,-e 's/^  FORWARD: true;/  FORWARD: false;/',FORWARD: false;))
$(eval $(call model_variant,pipe_c2_watch,model/iodc_pipe.m,-e 's/^  C2_WATCH: true;/  C2_WATCH: false;/',C2_WATCH: false;))
$(eval $(call model_variant,pipe_hold_held_new,model/iodc_pipe.m,-e 's/^  HOLD_HELD_NEW: true;/  HOLD_HELD_NEW: false;/',HOLD_HELD_NEW: false;))
$(eval $(call model_variant,pipe_snoop_spacing,model/iodc_pipe.m,$(two_snoops) -e 's/^  SNOOP_SPACING: true;/  SNOOP_SPACING: false;/',SNOOP_SPACING: false;))
$(eval $(call model_variant,pipe_bank_hold,model/iodc_pipe.m,-e 's/^  SAME_BANK_HOLD: true;/  SAME_BANK_HOLD: false;/',SAME_BANK_HOLD: false;))
$(eval $(call model_variant,pipe_recall_bypass,model/iodc_pipe.m,$(two_snoops) -e 's/^  RECALL_BYPASS: true;/  RECALL_BYPASS: false;/',RECALL_BYPASS: false;))

.PRECIOUS: $(MODEL_BUILD)/%.m $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.bin

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	$(RUMUR) --deadlock-detection stuck --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_BUILD)/%.bin: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# a verifier that stops early, times out or prints no verdict fails the check
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	rm -f $@
	timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1 || { grep -v '^	 ' $(MODEL_BUILD)/$*.log | tail -n 60; echo "model $*: FAILED"; exit 1; }
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	@echo "model $*: passed, $$(grep 'states,' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"
	touch $@

# each probe turns one rule off and must end in a counterexample, not in a pass or a time-out
$(MODEL_BUILD)/%.fail: $(MODEL_BUILD)/%.bin
	rm -f $@
	if timeout $(MODEL_TIMEOUT) $< > $(MODEL_BUILD)/$*.log 2>&1; then echo "probe $*: no counterexample"; exit 1; fi
	grep -q 'error(s) found' $(MODEL_BUILD)/$*.log
	@echo "probe $*: counterexample found, $$(grep -m 1 -A 2 'error trace for the error' $(MODEL_BUILD)/$*.log | tail -n 1 | sed 's/^[[:space:]]*//')"
	touch $@
