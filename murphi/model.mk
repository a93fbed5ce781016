# Protocol model checks

MODEL_DIR ?= build/model
RUMUR ?= rumur
RUMUR_FLAGS ?= --threads 4 --pack-state off
MODEL_CC ?= gcc
MODEL_CFLAGS ?= -O2 -mcx16
MODEL_TIMEOUT ?= 900

MESSAGES_MODEL := murphi/ntx_messages.m
PIPELINE_MODEL := murphi/ntx_pipeline.m

# Each run is a model with some constants changed. A run with an expected
# message must fail with exactly that message, because it breaks a core rule
# on purpose.

model_src_messages := $(MESSAGES_MODEL)
model_set_messages :=

model_src_messages_commit_order := $(MESSAGES_MODEL)
model_set_messages_commit_order := s/^  RULE_COMMIT_ORDER : true;/  RULE_COMMIT_ORDER : false;/
model_expect_messages_commit_order := messages of one core leave in commit order

model_src_messages_squash_after_writes := $(MESSAGES_MODEL)
model_set_messages_squash_after_writes := s/^  RULE_SQUASH_AFTER_WRITES : true;/  RULE_SQUASH_AFTER_WRITES : false;/
model_expect_messages_squash_after_writes := message carries the word the core wrote

model_src_messages_words_below_length := $(MESSAGES_MODEL)
model_set_messages_words_below_length := s/^  RULE_WORDS_BELOW_LENGTH : true;/  RULE_WORDS_BELOW_LENGTH : false;/
model_expect_messages_words_below_length := message carries the word the core wrote

model_src_pipeline_ports := $(PIPELINE_MODEL)
model_set_pipeline_ports :=

model_src_pipeline_egress := $(PIPELINE_MODEL)
model_set_pipeline_egress := s/^  RUN : 1;/  RUN : 2;/

model_src_pipeline_banks := $(PIPELINE_MODEL)
model_set_pipeline_banks := s/^  RUN : 1;/  RUN : 3;/

model_src_pipeline_stray := $(PIPELINE_MODEL)
model_set_pipeline_stray := s/^  RUN : 1;/  RUN : 4;/

model_src_pipeline_drain := $(PIPELINE_MODEL)
model_set_pipeline_drain := s/^  RUN : 1;/  RUN : 5;/

model_src_pipeline_commit_order := $(PIPELINE_MODEL)
model_set_pipeline_commit_order := s/^  RUN : 1;/  RUN : 5;/; s/^  RULE_COMMIT_ORDER : true;/  RULE_COMMIT_ORDER : false;/
model_expect_pipeline_commit_order := messages of one core leave in commit order

model_src_pipeline_squash_after_writes := $(PIPELINE_MODEL)
model_set_pipeline_squash_after_writes := s/^  RUN : 1;/  RUN : 5;/; s/^  RULE_SQUASH_AFTER_WRITES : true;/  RULE_SQUASH_AFTER_WRITES : false;/
model_expect_pipeline_squash_after_writes := slot freed while a write of its message is on the way

model_src_pipeline_words_below_length := $(PIPELINE_MODEL)
model_set_pipeline_words_below_length := s/^  RUN : 1;/  RUN : 5;/; s/^  RULE_WORDS_BELOW_LENGTH : true;/  RULE_WORDS_BELOW_LENGTH : false;/
model_expect_pipeline_words_below_length := slot freed while a write of its message is on the way

MODEL_RUNS := messages messages_commit_order messages_squash_after_writes \
  messages_words_below_length pipeline_ports pipeline_egress pipeline_banks \
  pipeline_stray pipeline_drain pipeline_commit_order \
  pipeline_squash_after_writes pipeline_words_below_length

.PHONY: model

# each checker already runs four threads
.NOTPARALLEL: model

model: $(MODEL_RUNS:%=$(MODEL_DIR)/%.ok)
	@echo "model: $(words $(MODEL_RUNS)) runs ended as expected"

# Every edit of a run must change exactly one line, so that a renamed
# constant can't leave a run checking the unchanged model.
$(MODEL_DIR)/%.ok: $(MESSAGES_MODEL) $(PIPELINE_MODEL) murphi/model.mk
	@mkdir -p $(MODEL_DIR)
	@rm -f $@
	@echo "model $*: expect $(or $(model_expect_$*),no error)"
	@test -n "$(model_src_$*)" || { echo "model $*: no such run"; exit 1; }
	@sed -e '$(model_set_$*)' $(model_src_$*) > $(MODEL_DIR)/$*.m
	@edits=$$(printf '%s' '$(model_set_$*)' | grep -o 's/^' | wc -l); \
	changed=$$(diff $(model_src_$*) $(MODEL_DIR)/$*.m | grep -c '^>'); \
	[ "$$edits" -eq "$$changed" ] || { echo "model $*: $$changed lines changed by $$edits edits"; exit 1; }
	@$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	@$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@echo "model $*: checking"
	@start=$$(date +%s); status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$* > $(MODEL_DIR)/$*.log 2>&1 || status=$$?; \
	grep -E '^[[:space:]]+[0-9]+ states, ' $(MODEL_DIR)/$*.log | sed -e 's/^[[:space:]]*/model $*: /'; \
	echo "model $*: exit status $$status after $$(( $$(date +%s) - start )) s"; \
	if [ -z '$(model_expect_$*)' ]; then \
	  [ $$status -eq 0 ] && grep -q 'No error found' $(MODEL_DIR)/$*.log; \
	else \
	  [ $$status -eq 1 ] && grep -qF '$(model_expect_$*)' $(MODEL_DIR)/$*.log; \
	fi || { echo "model $*: FAILED, see $(MODEL_DIR)/$*.log"; exit 1; }
	@touch $@
