# Nampa-MRB build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= reva
export FLOW_HOME

.PHONY: all help bench bench-revb model synth place route gds variant ci ci-function ci-function-revb ci-early ci-layout ci-routed signoff signoff-reva signoff-revb revb-picture revb-mutants

all: gds

help:
	@echo "make bench      every bench run in the simulator, with the checks inside the slice"
	@echo "make bench-revb the same for revision B"
	@echo "make model      the protocol models (outside CI)"
	@echo "make synth      synthesis of the full slice"
	@echo "make place      floorplan, power grid and placement"
	@echo "make route      clock tree, global and detailed routing"
	@echo "make gds        the finished layout, its DEF and GDS under build/$(VARIANT)/"
	@echo "make checks     the project's own checks on the layout"
	@echo "make handoff    the hand-off views of REVISION (reva, revb) under build/handoff/"
	@echo "make check-handoff  the hand-off views read back against the layout"
	@echo "make revb-rtl   revision B's patched RTL under build/revb/"
	@echo "make revb       revision B by the ECO stages on revision A's layout"
	@echo "make revb-picture  revision B's layout with the ECO stages' cells marked"
	@echo "make revb-mutants  ECO b's mutants against revision B's limit runs"
	@echo "make ci         what CI runs"
	@echo "make signoff    everything from a clean checkout, then the sign-off of both revisions"
	@echo "make signoff-reva, signoff-revb   one revision's part of it"

include tools/synth.mk tools/equiv.mk tools/pnr.mk tools/checks.mk tools/sim.mk tools/require.mk
include protocol/model.mk eco/eco.mk tools/eco_flow.mk scripts/handoff.mk

bench: sim-verilator

# Revision B's bench runs, with the same checks inside the slice and the retention limit watch,
# whose summary must count at least one first cell. The run that raises LIMIT inside a stream is
# added here and is not in the sign-off's list, which release 1.1 was signed off with.
REVB_BOUNDS := tb/mrb_bounds.sv tb/mrb_arbiter_watch.sv tb/mrb_limit_watch.sv
bench-revb: revb-rtl
	$(MAKE) --no-print-directory sim-verilator SIM_DESIGN_FILE=build/revb/design.json SIM_DIR=build/bench-revb \
		SIM_BOUNDS="$(REVB_BOUNDS)" SIM_EXTRA_RUN="+test=limit_stream +revision=b" \
		SIM_WATCH_SUMMARY='^limit watch: [1-9][0-9]* first cells checked'

# ECO b's mutants against the limit runs of revision B, with the checks inside the slice
revb-mutants: revb-rtl
	$(MAKE) --no-print-directory build/bench-revb/cells.v SIM_DESIGN_FILE=build/revb/design.json SIM_DIR=build/bench-revb
	MUTANT_BOUNDS="$(REVB_BOUNDS)" MUTANT_SUMMARIES='bound checks: [1-9];^limit watch: [1-9][0-9]* first cells checked' \
		MUTANT_RUN="+test=registers,limit,arbiter,limit_stream +revision=b" scripts/revb_mutants.sh

place: pnr-place
route: pnr-route
gds: variant

# Collect the files that sign-off reads for this variant. The placed and clock tree DEFs are
# made too, since the project's checks and their faults read them.
variant: pnr-finish pnr-place pnr-cts
	mkdir -p build/$(VARIANT)
	cp build/synth/mrb.v build/$(VARIANT)/mrb_synth.v
	cp $(PNR_DIR)/final.def build/$(VARIANT)/mrb_final.def
	cp $(PNR_DIR)/final.gds build/$(VARIANT)/mrb_final.gds

# sign-off groups that need only the sources
ci-function:
	signoff run signoff/mrb.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function

# constraints and taps on the placed layout
ci-early: pnr-place
	signoff run signoff/mrb.toml --early $(PNR_DIR)/place.def -j 4 --out build/ci/early

# legality, supplies, routing and slack of the routed layout
ci-layout: variant
	signoff run signoff/mrb.toml --only macros,grid,placement,routing,slack -j 4 --out build/ci/layout

# The function checks run beside the flow, and the early run beside the clock tree and routing.
ci: require-tools
	$(MAKE) --no-print-directory -j 3 ci-function ci-routed ci-early ci-function-revb bench bench-revb
	@echo "ci: PASS"

# revision B's patched RTL and its bench runs
ci-function-revb: revb-rtl
	signoff run signoff/mrb.toml -D variant=revb --only design,bench -j 2 --out build/ci/function-revb

# Revision B's routed layout with each ECO stage's added, resized and moved cells marked
revb-picture: $(REVB_DIR)/mrb_final.def $(REVB_DIR)/eco_a/budget.txt $(REVB_DIR)/eco_b/budget.txt
	$(PYTHON_EXE) scripts/draw_layout.py --def $(REVB_DIR)/mrb_final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
		--changes a=$(REVB_DIR)/eco_a/changes.txt --changes b=$(REVB_DIR)/eco_b/changes.txt \
		--title "mrb revision B, ECO cells" --output doc/layout_revb.png

ci-routed: ci-layout
	$(MAKE) --no-print-directory check-floorplan check-scan equiv-routed

# Rebuild from a clean tree, then run the whole sign-off of each revision, one after the other,
# with the project's checks and the hand-off views. Revision B is made by the ECO stages on
# revision A's routed layout. Each part runs to its end, and the target fails if any part failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff:
	@failed=""; \
	for part in signoff-reva signoff-revb; do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"

signoff-reva: variant
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/mrb.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mrb-reva || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory equiv-routed || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory handoff-views check-handoff REVISION=reva || failed="$$failed hand-off"; \
	if [ -n "$$failed" ]; then echo "signoff-reva: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-reva: PASS"

signoff-revb: revb-files
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/mrb.toml -D variant=revb -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mrb-revb || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory revb-checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory revb-equiv || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory handoff-views check-handoff REVISION=revb || failed="$$failed hand-off"; \
	if [ -n "$$failed" ]; then echo "signoff-revb: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-revb: PASS"
