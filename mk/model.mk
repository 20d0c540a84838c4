# Murphi models of the ring, ACK, send and scanner rules

MODEL_DIR := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_SECONDS := 300
RUMUR_FLAGS := --deadlock-detection stuttering --pack-state off --threads $(MODEL_THREADS)
MODEL_CC := cc -O2 -mcx16 -pthread

MODELS := rto_messages rto_pipeline

# The pipeline model checks release 1.4's order of a slot's sends and ACKs.
# This edit gives the order of releases 1.0 to 1.3, and a copy with it alone
# must pass as well.
OLD_ORDER := s/^  STAMP_ORDER: true;/  STAMP_ORDER: false;/
COPIES := pipe_order_13

pipe_order_13.from := rto_pipeline
pipe_order_13.sed := $(OLD_ORDER)

# Fault copies: each must hit the named check. The pipeline faults found on
# releases 1.0 to 1.3 flip one design choice under that order.
FAULTS := msg_window_count msg_resend_same_tsn msg_no_epoch_check msg_bist_keeps_valid msg_bist_keeps_window \
          pipe_no_distributor_hold pipe_no_ack_send_check pipe_no_scanner_send_check pipe_no_scanner_ack_check \
          pipe_pending_after_ack pipe_no_pending pipe_fast_ack \
          pipe_send_behind_own_ack pipe_no_ack_hold pipe_no_distributor_ack_hold

msg_window_count.from := rto_messages
msg_window_count.sed := s/^  WINDOW_BY_SLOT: true;/  WINDOW_BY_SLOT: false;/
msg_window_count.expect := legal send refused as an overrun

msg_resend_same_tsn.from := rto_messages
msg_resend_same_tsn.sed := s/^  RESEND_NEW_TSN: true;/  RESEND_NEW_TSN: false;/
msg_resend_same_tsn.expect := head search missed the oldest entry

msg_no_epoch_check.from := rto_messages
msg_no_epoch_check.sed := s/^  ACK_CHECKS_EPOCH: true;/  ACK_CHECKS_EPOCH: false;/
msg_no_epoch_check.expect := ACK cleared another TSN's entry

msg_bist_keeps_valid.from := rto_messages
msg_bist_keeps_valid.sed := s/^  BIST_CLEARS_VALID: true;/  BIST_CLEARS_VALID: false;/
msg_bist_keeps_valid.expect := request for a TSN never sent

msg_bist_keeps_window.from := rto_messages
msg_bist_keeps_window.sed := s/^  BIST_RELEASES_WINDOW: true;/  BIST_RELEASES_WINDOW: false;/
msg_bist_keeps_window.expect := deadlock

pipe_no_distributor_hold.from := rto_pipeline
pipe_no_distributor_hold.sed := $(OLD_ORDER);s/^  DISTRIBUTOR_HOLD: true;/  DISTRIBUTOR_HOLD: false;/
pipe_no_distributor_hold.expect := legal send refused as an overrun

pipe_no_ack_send_check.from := rto_pipeline
pipe_no_ack_send_check.sed := $(OLD_ORDER);s/^  ACK_SEND_CHECK: true;/  ACK_SEND_CHECK: false;/
pipe_no_ack_send_check.expect := ACK cleared another TSN's entry

pipe_no_scanner_send_check.from := rto_pipeline
pipe_no_scanner_send_check.sed := $(OLD_ORDER);s/^  SCANNER_SEND_CHECK: true;/  SCANNER_SEND_CHECK: false;/
pipe_no_scanner_send_check.expect := request carries another entry's TSN

pipe_no_scanner_ack_check.from := rto_pipeline
pipe_no_scanner_ack_check.sed := $(OLD_ORDER);s/^  SCANNER_ACK_CHECK: true;/  SCANNER_ACK_CHECK: false;/
pipe_no_scanner_ack_check.expect := expiry overtook the entry's own ACK

pipe_pending_after_ack.from := rto_pipeline
pipe_pending_after_ack.sed := $(OLD_ORDER);s/^  ACK_CLEARS_PENDING: true;/  ACK_CLEARS_PENDING: false;/
pipe_pending_after_ack.expect := pending flag expired a different, fresh entry

pipe_no_pending.from := rto_pipeline
pipe_no_pending.sed := $(OLD_ORDER);s/^  PENDING_ON_FULL: true;/  PENDING_ON_FULL: false;/
pipe_no_pending.expect := entry dropped without a request

# The window counts an ACK that overtook its send. Without the stale ACK
# check the copy runs on to the overrun that follows.
pipe_fast_ack.from := rto_pipeline
pipe_fast_ack.sed := $(OLD_ORDER);s/^  SLOW_ACK: true;/  SLOW_ACK: false;/;s/^  STALE_ACK_CHECK: true;/  STALE_ACK_CHECK: false;/
pipe_fast_ack.expect := legal send refused as an overrun

# Release 1.3's sender rule of 8 cycles in place of the model's assumption
pipe_send_behind_own_ack.from := rto_pipeline
pipe_send_behind_own_ack.sed := $(OLD_ORDER);s/^  SLOW_ACK: true;/  SLOW_ACK: false;/;s/^  ACK_GAP: 1;/  ACK_GAP: 2;/
pipe_send_behind_own_ack.expect := ACK after its own send counted as stale

pipe_no_ack_hold.from := rto_pipeline
pipe_no_ack_hold.sed := s/^  ACK_HOLD: true;/  ACK_HOLD: false;/
pipe_no_ack_hold.expect := ACK after its own send counted as stale

pipe_no_distributor_ack_hold.from := rto_pipeline
pipe_no_distributor_ack_hold.sed := s/^  DISTRIBUTOR_ACK_HOLD: true;/  DISTRIBUTOR_ACK_HOLD: false;/
pipe_no_distributor_ack_hold.expect := ACK after its own send counted as stale

.PHONY: model model-clean model-faults
.SECONDARY:
.SECONDEXPANSION:
model: model-clean model-faults

model-clean: $(MODELS:%=$(MODEL_BUILD)/%.pass) $(COPIES:%=$(MODEL_BUILD)/%.pass)

model-faults: $(FAULTS:%=$(MODEL_BUILD)/%.caught)

$(MODEL_BUILD)/%.bin: $(MODEL_DIR)/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_BUILD)/$*.c

$(MODEL_BUILD)/%.bin: $(MODEL_DIR)/faults/%.m
	mkdir -p $(MODEL_BUILD)
	rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$*.c $<
	$(MODEL_CC) -o $@ $(MODEL_BUILD)/$*.c

# A clean model passes only with a complete search and no error.
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.bin
	timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "No error found" $(MODEL_BUILD)/$*.log
	grep -E "^[[:space:]]*[0-9]+ states" $(MODEL_BUILD)/$*.log > $@

# A fault copy must stop on its own check. A pass, a time-out or any other
# error fails the target.
$(MODEL_BUILD)/%.caught: $(MODEL_BUILD)/%.bin
	! timeout $(MODEL_SECONDS) $< > $(MODEL_BUILD)/$*.log 2>&1
	grep -q "$($*.expect)" $(MODEL_BUILD)/$*.log
	grep -F "$($*.expect)" $(MODEL_BUILD)/$*.log | head -1 > $@

$(MODEL_DIR)/faults/%.m: $$(MODEL_DIR)/$$($$*.from).m mk/model.mk
	mkdir -p $(MODEL_DIR)/faults
	echo "-- Generated by mk/model.mk from $($*.from).m with: $($*.sed)" > $@
	sed -e '$($*.sed)' $< >> $@
	! sed -e '$($*.sed)' $< | cmp -s - $<
