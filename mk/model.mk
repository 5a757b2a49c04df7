# Murphi models of the memory controller ordering rules (outside CI)

MODEL_DIR := $(ROOT)/model/memctl
MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_RUN = $(PYTHON) $(MODEL_DIR)/check_model.py --out $(MODEL_OUT) \
	--threads $(MODEL_THREADS) --timeout $(MODEL_TIMEOUT) --summary $(MODEL_OUT)/summary.tsv

# one cycle under pipeline.m's WAIT_LIMIT and STALL_LIMIT
MODEL_WAIT_TIGHT = 26
MODEL_STALL_TIGHT = 22

MODEL_CASES := messages messages_no_drain messages_no_credit messages_credit_at_push \
	messages_room_at_push messages_no_dependency messages_no_sequence messages_rob_overlap \
	pipeline pipeline_watermark_1 pipeline_no_stage1_hide pipeline_no_stage2_hide \
	pipeline_read_bypass pipeline_ref_beside_pick pipeline_no_accept_mask pipeline_no_dependency \
	pipeline_no_cap pipeline_cap_closes_unused_row pipeline_wait_bound pipeline_stall_bound

.PHONY: model $(addprefix model-,$(MODEL_CASES))
model:
	@mkdir -p $(MODEL_OUT)
	@rm -f $(MODEL_OUT)/summary.tsv
	@status=0; \
	for case in $(MODEL_CASES); do \
		$(MAKE) --no-print-directory model-$$case || status=1; \
	done; \
	column -t -s '	' $(MODEL_OUT)/summary.tsv; \
	exit $$status

# both models as written must find no error
model-messages:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages

model-pipeline:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline

# writes go first as soon as one is queued
model-pipeline_watermark_1:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_watermark_1 --set WATERMARK=1

# Design switches that the specification argues from. Each must give its
# counterexample. Runs on one thread search breadth first in a fixed order,
# so they report the shortest counterexample, where a switch allows several
# errors.
MODEL_ONE = --threads 1
model-messages_no_drain:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_no_drain \
		--set DRAIN_AFTER_RESET=false --expect 'stale read data reached the ROB'

# The read data FIFO is shallower than the ROB, so a read needs a credit.
model-messages_no_credit:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_no_credit \
		--replace 'staged_count < STAGED & room()'$$'\n''    & (is_write(s) | read_credit())' \
		          'staged_count < STAGED & room()'$$'\n''    & true' \
		--expect 'read data FIFO overflow'

model-pipeline_no_stage1_hide:
	@$(MODEL_RUN) $(MODEL_ONE) $(MODEL_DIR)/pipeline.m --name pipeline_no_stage1_hide \
		--set HIDE_IN_STAGE1=false --expect 'row closed before its first column command'

# The second ACT of one read finds the bank inside the first one's timer.
model-pipeline_no_stage2_hide:
	@$(MODEL_RUN) $(MODEL_ONE) $(MODEL_DIR)/pipeline.m --name pipeline_no_stage2_hide \
		--set HIDE_IN_STAGE2=false --expect 'command before the bank timer expired'

# Stage 3's entry and bank hidden for every command but RD, which the timer
# alone does not stop.
model-pipeline_read_bypass:
	@$(MODEL_RUN) $(MODEL_ONE) $(MODEL_DIR)/pipeline.m --name pipeline_read_bypass \
		--replace 'if (stage3.command = RD | stage3.command = WR) & stage3.slot = s then' \
		          'if stage3.command = WR & stage3.slot = s then' \
		--replace 'return entry[s].valid & stage3.bank = bank_of(entry[s].addr);' \
		          'return entry[s].valid & stage3.bank = bank_of(entry[s].addr) & stage3.command != RD;' \
		--expect 'entry issued twice'

model-pipeline_ref_beside_pick:
	@$(MODEL_RUN) $(MODEL_ONE) $(MODEL_DIR)/pipeline.m --name pipeline_ref_beside_pick \
		--set REF_WAITS_FOR_PIPE=false --expect 'REF with a bank open'

model-pipeline_no_accept_mask:
	@$(MODEL_RUN) $(MODEL_ONE) $(MODEL_DIR)/pipeline.m --name pipeline_no_accept_mask \
		--set ACCEPT_MASK=false \
		--expect 'invariant "dependency bits name only older conflicting entries" failed'

# Without the age cap (it never fires within the limit) the oldest entry
# waits for ever behind row hits.
model-pipeline_no_cap:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_no_cap \
		--set AGE_CAP=40 --set WAIT_LIMIT=39 --expect 'oldest entry waited past the limit'

model-pipeline_cap_closes_unused_row:
	@$(MODEL_RUN) $(MODEL_ONE) $(MODEL_DIR)/pipeline.m --name pipeline_cap_closes_unused_row \
		--set CAP_KEEPS_UNUSED_ROW=false --expect 'row closed before its first column command'

# The wait limit and the stall limit are tight: one cycle less must fail.
model-pipeline_wait_bound:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_wait_bound \
		--set WAIT_LIMIT=$(MODEL_WAIT_TIGHT) --expect 'oldest entry waited past the limit'

model-pipeline_stall_bound:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_stall_bound \
		--set STALL_LIMIT=$(MODEL_STALL_TIGHT) --expect 'no entry retired within the stall limit'

# Planted faults, so that every check is seen to fire.
model-messages_credit_at_push:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_credit_at_push \
		--replace 'return in_flight + staged_reads() < DDEPTH;' 'return in_flight < DDEPTH;' \
		--expect 'read data FIFO overflow'

model-messages_room_at_push:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_room_at_push \
		--replace 'return cmd_count + staged_count < CDEPTH;' 'return cmd_count < CDEPTH;' \
		--expect 'push into a full command FIFO'

model-messages_no_dependency:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_no_dependency \
		--replace 'entry[s].valid & !blocked(s) & staged_count' 'entry[s].valid & staged_count' \
		--expect 'read returned data other than the last earlier write'

model-messages_no_sequence:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_no_sequence \
		--replace 'accept_seq := next_seq(accept_seq);' 'accept_seq := accept_seq;' \
		--expect 'read data out of host order'

model-messages_rob_overlap:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_rob_overlap \
		--replace 'rob_count := rob_count + 1;' 'rob_count := rob_count;' \
		--expect 'invariant "ROB slots used in one run from the head" failed'

model-pipeline_no_dependency:
	@$(MODEL_RUN) $(MODEL_ONE) $(MODEL_DIR)/pipeline.m --name pipeline_no_dependency \
		--replace 'if !entry[s].valid | entry[s].entered | blocked(s) then return false; endif;' \
		          'if !entry[s].valid | entry[s].entered then return false; endif;' \
		--expect 'same-address order broken'
