# Murphi models of the memory controller ordering rules (outside CI)

MODEL_DIR := $(ROOT)/model/memctl
MODEL_OUT := $(BUILD)/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_RUN = $(PYTHON) $(MODEL_DIR)/check_model.py --out $(MODEL_OUT) \
	--threads $(MODEL_THREADS) --timeout $(MODEL_TIMEOUT) --summary $(MODEL_OUT)/summary.tsv

MODEL_CASES := messages messages_no_drain messages_shallow_fifo messages_no_dependency \
	messages_no_sequence messages_rob_overlap pipeline pipeline_watermark_1 \
	pipeline_no_bypass pipeline_read_bypass pipeline_no_accept_mask pipeline_no_dependency \
	pipeline_starvation pipeline_stall_bound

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
# counterexample.
model-messages_no_drain:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_no_drain \
		--set DRAIN_AFTER_RESET=false --expect 'stale read data reached the ROB'

model-messages_shallow_fifo:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_shallow_fifo \
		--set DDEPTH=1 --expect 'read data FIFO overflow'

model-pipeline_no_bypass:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_no_bypass \
		--set BYPASS=false --expect 'command before the bank timer expired'

# Bypass kept for every command but RD, which the timer alone does not stop.
model-pipeline_read_bypass:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_read_bypass \
		--replace 'return BYPASS & stage2.valid & (stage2.command = RD | stage2.command = WR)' \
		          'return false & stage2.valid & (stage2.command = RD | stage2.command = WR)' \
		--replace 'return BYPASS & stage2.valid & (stage2.command = REF | stage2.bank = b);' \
		          'return BYPASS & stage2.valid & (stage2.command = REF | (stage2.bank = b & stage2.command != RD));' \
		--expect 'entry issued twice'

model-pipeline_no_accept_mask:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_no_accept_mask \
		--set ACCEPT_MASK=false \
		--expect 'invariant "dependency bits name only older conflicting entries" failed'

model-pipeline_starvation:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_starvation \
		--set STARVATION_CHECK=true --expect 'oldest entry waited past the limit'

# The stall bound of 16 cycles is tight: one cycle less must fail.
model-pipeline_stall_bound:
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_stall_bound \
		--set STALL_LIMIT=15 --expect 'no entry retired within the stall limit'

# Planted faults, so that every check is seen to fire.
model-messages_no_dependency:
	@$(MODEL_RUN) $(MODEL_DIR)/messages.m --name messages_no_dependency \
		--replace 'entry[s].valid & !blocked(s) & cmd_count' 'entry[s].valid & cmd_count' \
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
	@$(MODEL_RUN) $(MODEL_DIR)/pipeline.m --name pipeline_no_dependency \
		--replace 'entry[s].valid & !blocked(s) & !excluded_slot(s)' \
		          'entry[s].valid & !excluded_slot(s)' \
		--expect 'same-address order broken'
