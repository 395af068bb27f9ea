# Protocol models

MODEL_DIR := build/protocol
MODEL_THREADS ?= 4
MODEL_CFLAGS := -std=c11 -O2 -mcx16

# Variants of the design before one of its fixes, or without one of its rules,
# each of which must fail.
PIPELINE_FAULTS := EARLY_FETCH VALID_KEPT LATE_TAIL MARK_CLEARED FREE_CLEARS NO_HOLD_BACK \
	NO_EXCLUSION STALE_TAKEN DOUBLE_ONE_BANK DOUBLE_UNREAD FREE_MOVES_TIP PARITY_LEARNED \
	PICK_INVALID
MESSAGES_FAULTS := EARLY_FETCH VALID_KEPT MARK_CLEARED LOST_MARK NO_OVERRIDE \
	LATE_NON_EMPTY NO_POINTER_SET

# the failure that each variant must give
pipeline_EARLY_FETCH := fetch of a tip that is not written
pipeline_VALID_KEPT := each chain cell is its predecessor's link
pipeline_LATE_TAIL := ingress wrote a cell that is not its group's next cell
pipeline_MARK_CLEARED := deadlock
pipeline_FREE_CLEARS := deadlock
pipeline_NO_HOLD_BACK := link read of the word written in the same cycle
pipeline_NO_EXCLUSION := decision on a stale head
pipeline_STALE_TAKEN := fetch entry taken after its tip moved
pipeline_DOUBLE_ONE_BANK := two cells returned to one bank in one cycle
pipeline_DOUBLE_UNREAD := freed a cell that a member port still has to read
pipeline_FREE_MOVES_TIP := a free moved the tip
pipeline_PARITY_LEARNED := chain learned a link entry that failed parity
pipeline_PICK_INVALID := a free without a valid successor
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

.PHONY: model model-pipeline model-pipeline-reva model-pipeline-revb model-messages model-faults $(PIPELINE_FAULT_RUNS) $(MESSAGES_FAULT_RUNS)

model: model-pipeline model-messages model-faults

model-faults: $(PIPELINE_FAULT_RUNS) $(MESSAGES_FAULT_RUNS)

REVISION_A_COVERS := -e '/cover ".*, revision A order"/d'

# Set the variant and the revision, generate the checker and compile it. A
# model without a revision line takes any revision. A cover that only the
# revision A order reaches is left out of the revision B run.
# Arguments: model, variant, threads, revision, run name.
define model_build
	@mkdir -p $(MODEL_DIR)
	@sed -e 's/^  FAULT: NO_FAULT;/  FAULT: $(2);/' -e 's/^  REVISION: REVISION_A;/  REVISION: REVISION_$(4);/' \
		$(if $(filter B,$(4)),$(REVISION_A_COVERS)) protocol/$(1).m > $(MODEL_DIR)/$(5).m
	@grep -q '^  FAULT: $(2);' $(MODEL_DIR)/$(5).m || { echo "model: $(1) has no variant line"; exit 1; }
	rumur --quiet --threads $(3) --pack-state off --deadlock-detection $($(1)_DEADLOCK) \
		--output $(MODEL_DIR)/$(5).c $(MODEL_DIR)/$(5).m
	gcc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(5) $(MODEL_DIR)/$(5).c -lpthread
endef

# Run the design as specified, which must pass.
# Arguments: model, revision, run name.
define model_pass
	$(call model_build,$(1),NO_FAULT,$(MODEL_THREADS),$(2),$(3))
	@echo "model: $(3), design as specified, $(MODEL_THREADS) threads"
	@$(MODEL_DIR)/$(3) > $(MODEL_DIR)/$(3).log 2>&1 \
		|| { grep -v 'states explored' $(MODEL_DIR)/$(3).log | tail -60; echo "model: $(3) FAILED"; exit 1; }
	@grep -q 'No error found' $(MODEL_DIR)/$(3).log || { echo "model: $(3) gave no result"; exit 1; }
	@grep 'cover' $(MODEL_DIR)/$(3).log
	@echo "model: $(3) passed, $$(grep -o '[0-9]* states, [0-9]* rules fired in [0-9]*s' $(MODEL_DIR)/$(3).log)"
endef

# Run one variant in revision A, which must fail with its own failure.
define model_fail
	$(call model_build,$(1),$(2),1,A,$(1)_$(2))
	@echo "model: $(1), variant $(2)"
	@if $(MODEL_DIR)/$(1)_$(2) > $(MODEL_DIR)/$(1)_$(2).log 2>&1; then \
		echo "model: $(1) variant $(2) passed but must fail"; exit 1; fi
	@grep -q 'error trace for' $(MODEL_DIR)/$(1)_$(2).log \
		&& grep -A2 'error trace for' $(MODEL_DIR)/$(1)_$(2).log | grep -qF "$($(1)_$(2))" \
		|| { tail -20 $(MODEL_DIR)/$(1)_$(2).log; echo "model: $(1) variant $(2) failed for another reason"; exit 1; }
	@echo "model: $(1) variant $(2) fails as expected ($($(1)_$(2))), trace in $(MODEL_DIR)/$(1)_$(2).log"
endef

# The pipeline model runs once for each revision's arbiter order.
model-pipeline: model-pipeline-reva model-pipeline-revb

model-pipeline-reva:
	$(call model_pass,pipeline,A,pipeline_reva)

model-pipeline-revb:
	$(call model_pass,pipeline,B,pipeline_revb)

model-messages:
	$(call model_pass,messages,A,messages)

$(PIPELINE_FAULT_RUNS): model-pipeline-%:
	$(call model_fail,pipeline,$*)

$(MESSAGES_FAULT_RUNS): model-messages-%:
	$(call model_fail,messages,$*)
