# Hand-off view check

HANDOFF_PROOF = $(HANDOFF_PROOF_$(REVISION))

.PHONY: check-handoff

# Read every view of a revision back against its routed layout, the layout's own port timing and
# the equivalence run of its netlist. HANDOFF_VIEWS points the check at another copy of the views.
HANDOFF_VIEWS ?= $(HANDOFF_DIR)
check-handoff: handoff-reference
	python3 scripts/check_handoff.py --revision $(REVISION) --views $(HANDOFF_VIEWS) \
		--def $(HANDOFF_DEF) --gds $(HANDOFF_GDS) --proof $(HANDOFF_PROOF) \
		--reference $(HANDOFF_DIR)/check --platform $(FLOW_HOME)/platforms/asap7 \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)
