# ============================================================================
# model.mk: Murphi protocol models of the replay unit
# ============================================================================

MODEL_SRC     := model/murphi
MODEL_DIR     ?= $(BUILD)/model
MODEL_THREADS ?= 4
RUMUR         ?= rumur
MODEL_CC      ?= cc -O2 -mcx16

# ----------------------------------------------------------------------------
# Configurations
# ----------------------------------------------------------------------------

# Each run names its model, the constants it changes and the deadlock check.
# The messages model has no idle step, so a state without a successor is a
# deadlock. The pipeline model always has an idle cycle, so a state that no
# input can change is one.
MODEL_RUNS := messages messages_deep pipeline pipeline_hold

messages_model       := dq_messages
messages_set         :=
messages_deadlock    := stuck

messages_deep_model    := dq_messages
messages_deep_set      := THREADS=1 LENGTH=5
messages_deep_deadlock := stuck

pipeline_model       := dq_pipeline
pipeline_set         :=
pipeline_deadlock    := stuttering

pipeline_hold_model    := dq_pipeline
pipeline_hold_set      := THREADS=1 CAM_ENTRIES=1
pipeline_hold_deadlock := stuttering

# Each counterexample turns its rule off, with the size that shows it, and
# must fail with its message.
MODEL_COUNTEREXAMPLES := ce1 ce2 ce3 ce4 ce5 ce6 ce7 ce8 ce9 ce10 ce11

ce1_model     := dq_messages
ce1_set       := FILL_AFTER_CHECK=false
ce1_message   := root filled with the wrong store
ce1_deadlock  := stuck

ce2_model     := dq_pipeline
ce2_set       := FILL_AFTER_ENTRY=false EARLY_FILLS=true
ce2_message   := fill written before its root's entry
ce2_deadlock  := stuttering

ce3_model     := dq_messages
ce3_set       := ROOT_ID_HOLD=false
ce3_message   := fill written to the wrong root
ce3_deadlock  := stuck

ce4_model     := dq_messages
ce4_set       := RETIRE_AFTER_LOADS=false
ce4_message   := load read the wrong store
ce4_deadlock  := stuck

ce5_model     := dq_messages
ce5_set       := READ_AT_CHECK=false
ce5_message   := load read the wrong store
ce5_deadlock  := stuck

ce6_model     := dq_messages
ce6_set       := REPLAY_ID_PRESENTED=false REPLAY_ID_KEPT=false
ce6_message   := fill written to the wrong root
ce6_deadlock  := stuck

ce7_model     := dq_pipeline
ce7_set       := HOLD_SHADOW=false THREADS=1 CAM_ENTRIES=1
ce7_message   := a lane sent after a held lane was decided
ce7_deadlock  := stuttering

ce8_model     := dq_pipeline
ce8_set       := SOURCE_POISON=false
ce8_message   := register read a value other than its producer's
ce8_deadlock  := stuttering

ce9_model     := dq_pipeline
ce9_set       := WITHDRAW_PAIR=false
ce9_message   := entry younger than a replay miss taken
ce9_deadlock  := stuttering

ce10_model    := dq_messages
ce10_set      := FILL_AFTER_VERDICT=false THREADS=1 WINDOW=2 MAKE_STORES=false
ce10_message  := deadlock
ce10_deadlock := stuck

ce11_model    := dq_messages
ce11_set      := REPLAY_ID_KEPT=false THREADS=1 LENGTH=5 MISSES=2 INFLIGHT=4
ce11_message  := deadlock
ce11_deadlock := stuck

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

# $(1) run name. The model is copied with its constants changed, and the
# copy must differ from the source by exactly the constants named.
define model_build
	@command -v $(RUMUR) >/dev/null || { echo "model: $(RUMUR) not found, install the Debian package rumur"; exit 1; }
	@mkdir -p $(MODEL_DIR)/$(1)
	cp $(MODEL_SRC)/$($(1)_model).m $(MODEL_DIR)/$(1)/model.m
	@for setting in $($(1)_set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i -E "s/^(  $$name +: )[^;]*;/\1$$value;/" $(MODEL_DIR)/$(1)/model.m; \
	  grep -Eq "^  $$name +: $$value;" $(MODEL_DIR)/$(1)/model.m \
	    || { echo "model: $(1) has no constant $$name"; exit 1; }; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection $($(1)_deadlock) \
	  --output $(MODEL_DIR)/$(1)/model.c $(MODEL_DIR)/$(1)/model.m
	$(MODEL_CC) -o $(MODEL_DIR)/$(1)/verifier $(MODEL_DIR)/$(1)/model.c -lpthread
endef

.PHONY: model model-counterexamples $(addprefix model-,$(MODEL_RUNS) $(MODEL_COUNTEREXAMPLES))

model: $(addprefix model-,$(MODEL_RUNS))

model-counterexamples: $(addprefix model-,$(MODEL_COUNTEREXAMPLES))

$(addprefix model-,$(MODEL_RUNS)): model-%:
	$(call model_build,$*)
	cd $(MODEL_DIR)/$* && ./verifier > run.log 2>&1 \
	  || { grep -A3 'error trace for\|violated' run.log | head -n 8; echo "model: $* FAILED"; exit 1; }
	@grep -E 'states, .* rules fired' $(MODEL_DIR)/$*/run.log | tail -n 1 | sed 's/^\s*/model: $* passed, /'

$(addprefix model-,$(MODEL_COUNTEREXAMPLES)): model-%:
	$(call model_build,$*)
	cd $(MODEL_DIR)/$* && { ! ./verifier > run.log 2>&1; } \
	  || { echo "model: $* found no error"; exit 1; }
	@grep -qF "$($*_message)" $(MODEL_DIR)/$*/run.log \
	  || { grep -A3 'error trace for' $(MODEL_DIR)/$*/run.log; echo "model: $* failed otherwise"; exit 1; }
	@echo "model: $* shows: $($*_message)"
