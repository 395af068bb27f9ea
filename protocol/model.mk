# Protocol models

MODEL_DIR := build/protocol
MODEL_THREADS ?= 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Variants of the design before one of its fixes, each of which must fail. The
# pipeline's LOST_MARK is the mark rule before case S1 of the design review: a
# decision without a valid successor clears the mark.
PIPELINE_FAULTS := EARLY_FETCH VALID_KEPT LATE_TAIL MARK_CLEARED LOST_MARK FREE_CLEARS \
	NO_PENDING NO_SAME_CYCLE NO_HOLD_BACK NO_EXCLUSION
MESSAGES_FAULTS := EARLY_FETCH VALID_KEPT MARK_CLEARED LOST_MARK NO_OVERRIDE \
	LATE_NON_EMPTY NO_POINTER_SET

# the failure that each variant must give
pipeline_EARLY_FETCH := successor fetched before the head cell was written
pipeline_VALID_KEPT := a valid successor is the head's link
pipeline_LATE_TAIL := ingress wrote a cell that is not its group's next cell
pipeline_MARK_CLEARED := deadlock
pipeline_LOST_MARK := deadlock
pipeline_FREE_CLEARS := deadlock
pipeline_NO_PENDING := deadlock
pipeline_NO_SAME_CYCLE := ingress fetch for a cell that is not the head
pipeline_NO_HOLD_BACK := successor read from a word written in the same cycle
pipeline_NO_EXCLUSION := decision on a stale head
messages_EARLY_FETCH := successor fetched before the head cell was written
messages_VALID_KEPT := a valid successor is the head's link
messages_MARK_CLEARED := deadlock
messages_LOST_MARK := deadlock
messages_NO_OVERRIDE := deadlock
messages_LATE_NON_EMPTY := read from a port outside the packet's bitmap
messages_NO_POINTER_SET := port joined a group without a pointer

# deadlock check: every cycle is a rule in the pipeline model, so a stuck
# pipeline repeats its state
pipeline_DEADLOCK := stuttering
messages_DEADLOCK := stuck

PIPELINE_FAULT_RUNS := $(addprefix model-pipeline-,$(PIPELINE_FAULTS))
MESSAGES_FAULT_RUNS := $(addprefix model-messages-,$(MESSAGES_FAULTS))

.PHONY: model model-pipeline model-messages model-faults $(PIPELINE_FAULT_RUNS) $(MESSAGES_FAULT_RUNS)

model: model-pipeline model-messages model-faults

model-faults: $(PIPELINE_FAULT_RUNS) $(MESSAGES_FAULT_RUNS)

# Set the variant, generate the checker and compile it.
# Arguments: model, variant, threads.
define model_build
	@mkdir -p $(MODEL_DIR)
	@sed 's/^  FAULT: NO_FAULT;/  FAULT: $(2);/' protocol/$(1).m > $(MODEL_DIR)/$(1)_$(2).m
	@grep -q '^  FAULT: $(2);' $(MODEL_DIR)/$(1)_$(2).m || { echo "model: $(1) has no variant line"; exit 1; }
	rumur --quiet --threads $(3) --pack-state off --deadlock-detection $($(1)_DEADLOCK) \
		--output $(MODEL_DIR)/$(1)_$(2).c $(MODEL_DIR)/$(1)_$(2).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1)_$(2) $(MODEL_DIR)/$(1)_$(2).c -lpthread
endef

# Run the design as specified, which must pass.
define model_pass
	$(call model_build,$(1),NO_FAULT,$(MODEL_THREADS))
	@echo "model: $(1), design as specified, $(MODEL_THREADS) threads"
	@$(MODEL_DIR)/$(1)_NO_FAULT > $(MODEL_DIR)/$(1).log 2>&1 \
		|| { grep -v 'states explored' $(MODEL_DIR)/$(1).log | tail -60; echo "model: $(1) FAILED"; exit 1; }
	@grep -q 'No error found' $(MODEL_DIR)/$(1).log || { echo "model: $(1) gave no result"; exit 1; }
	@grep 'cover' $(MODEL_DIR)/$(1).log
	@echo "model: $(1) passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$(1).log)"
endef

# Run one variant, which must fail with its own failure.
define model_fail
	$(call model_build,$(1),$(2),1)
	@echo "model: $(1), variant $(2)"
	@if $(MODEL_DIR)/$(1)_$(2) > $(MODEL_DIR)/$(1)_$(2).log 2>&1; then \
		echo "model: $(1) variant $(2) passed but must fail"; exit 1; fi
	@grep -q 'error trace for' $(MODEL_DIR)/$(1)_$(2).log \
		&& grep -A2 'error trace for' $(MODEL_DIR)/$(1)_$(2).log | grep -qF "$($(1)_$(2))" \
		|| { tail -20 $(MODEL_DIR)/$(1)_$(2).log; echo "model: $(1) variant $(2) failed for another reason"; exit 1; }
	@echo "model: $(1) variant $(2) fails as expected ($($(1)_$(2))), trace in $(MODEL_DIR)/$(1)_$(2).log"
endef

model-pipeline:
	$(call model_pass,pipeline)

model-messages:
	$(call model_pass,messages)

$(PIPELINE_FAULT_RUNS): model-pipeline-%:
	$(call model_fail,pipeline,$*)

$(MESSAGES_FAULT_RUNS): model-messages-%:
	$(call model_fail,messages,$*)
