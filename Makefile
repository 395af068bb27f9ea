# Nampa-MRB build

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
VARIANT ?= base
export FLOW_HOME

.PHONY: all help bench bench-revb model synth place route gds variant ci ci-function ci-function-revb ci-early ci-layout ci-routed signoff signoff-reva signoff-revb revb-picture reva-picture revb-mutants setup-mutants sustained rounds

all: gds

help:
	@echo "make bench      every bench run of revision A in the simulator, with the checks inside the slice"
	@echo "make bench-revb the same for revision B"
	@echo "make sustained  each revision's long run at rated load, judged at steady state"
	@echo "make rounds     each revision's run of rounds at rated load, judged after 208,000 cycles"
	@echo "make model      the protocol models (outside CI)"
	@echo "make synth      synthesis of the full slice"
	@echo "make place      floorplan, power grid and placement"
	@echo "make route      clock tree, global and detailed routing"
	@echo "make gds        the flow's finished layout, its DEF and GDS under build/$(VARIANT)/"
	@echo "make checks     the project's own checks on the layout"
	@echo "make handoff    the hand-off views of REVISION (reva, revb) under build/handoff/"
	@echo "make check-handoff  the hand-off views read back against the layout"
	@echo "make reva-rtl   revision A's patched RTL under build/reva/"
	@echo "make revb-rtl   revision B's patched RTL under build/revb/"
	@echo "make reva       revision A by ECO c on the flow's layout"
	@echo "make revb       revision B by the ECO stages on the flow's layout"
	@echo "make reva-picture  revision A's layout with ECO c's cells marked"
	@echo "make revb-picture  revision B's layout with the ECO stages' cells marked"
	@echo "make revb-mutants  ECO b's mutants against revision B's limit runs"
	@echo "make setup-mutants ECO c's mutants against both revisions' group write runs"
	@echo "make ci         what CI runs"
	@echo "make signoff    everything from a clean checkout, then the sign-off of both revisions"
	@echo "make signoff-reva, signoff-revb   one revision's part of it"

include tools/synth.mk tools/equiv.mk tools/pnr.mk tools/checks.mk tools/sim.mk tools/require.mk
include protocol/model.mk eco/eco.mk tools/eco_flow.mk scripts/handoff.mk

# Revision A's bench runs, with the checks inside the slice. The setup watch checks ECO c's cycle
# rule at every port setup, and the group write run must meet a first cell that fires in the
# commit cycle, in groups that show each index bit both ways, and see the rule drop a setup, or
# it has not tested ECO c.
REVA_BOUNDS := tb/mrb_bounds.sv tb/mrb_arbiter_watch.sv tb/mrb_setup_watch.sv
SETUP_WATCH_SUMMARY := ^setup watch: [1-9][0-9]* commits met a first cell in I2 \([0-9]+ of them set up the ports, [1-9][0-9]* fired in the commit cycle, .* ([1-9]) of \1 group index bits met at 0 and at 1, .* [1-9][0-9]* port setups checked against NON_EMPTY of the cycle after the commit and [1-9][0-9]* of them dropped by it, [0-9]+ cycles checked, 0 violations$$
bench: reva-rtl
	$(MAKE) --no-print-directory sim-verilator SIM_DESIGN_FILE=build/reva/design.json SIM_BOUNDS="$(REVA_BOUNDS)"
	@grep -qE '$(SETUP_WATCH_SUMMARY)' "build/bench/verilator/test=drain,group_race.log" \
		|| { echo "bench: the setup watch's summary of the group write run is missing or short"; exit 1; }

# Revision B's bench runs, with the same checks inside the slice and the retention limit watch,
# whose summary must count at least one first cell.
REVB_BOUNDS := tb/mrb_bounds.sv tb/mrb_arbiter_watch.sv tb/mrb_limit_watch.sv tb/mrb_setup_watch.sv
bench-revb: revb-rtl
	$(MAKE) --no-print-directory sim-verilator SIM_DESIGN_FILE=build/revb/design.json SIM_DIR=build/bench-revb \
		SIM_BOUNDS="$(REVB_BOUNDS)" SIM_WATCH_SUMMARY='^limit watch: [1-9][0-9]* first cells checked'
	@grep -qE '$(SETUP_WATCH_SUMMARY)' "build/bench-revb/verilator/test=drain,group_race,revision=b.log" \
		|| { echo "bench-revb: the setup watch's summary of the group write run is missing or short"; exit 1; }

# The sustained run of each revision, with the checks inside the slice, from the benches that
# make bench and make bench-revb build. A run that fails while signoff/pending lists its name
# (sustained-reva, sustained-revb) is reported as a listed miss and does not stop the target.
sustained: bench bench-revb
	@failed=""; \
	for part in "reva build/bench +test=sustained" "revb build/bench-revb +test=sustained +revision=b"; do \
		set -- $$part; name=sustained-$$1; dir=$$2; shift 2; \
		log=$$dir/verilator/$$name.log; \
		echo "$$name: running $$*"; \
		$$dir/verilator/V$(SIM_TOP) $$* +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; status=$$?; \
		grep -E 'misses in judged windows|every judged window met' $$log | tail -1; \
		if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -qE 'BENCH FAIL|MISMATCH|%Error' $$log && grep -qE 'bound checks: [1-9]' $$log; then \
			echo "$$name: PASS"; \
		elif grep -q "^$$name " signoff/pending 2>/dev/null; then \
			echo "$$name: FAIL, listed in signoff/pending"; \
		else \
			echo "$$name: FAIL ($$log)"; failed="$$failed $$name"; \
		fi; \
	done; \
	[ -z "$$failed" ]

# The rounds run of each revision, from the same benches and judged in the same way as the
# sustained run. A run that fails while signoff/pending lists its name (rounds-reva,
# rounds-revb) is reported as a listed miss and does not stop the target. Each run takes
# minutes, so its window and result lines are shown as they come.
rounds: bench bench-revb
	@failed=""; \
	for part in "reva build/bench +test=rounds" "revb build/bench-revb +test=rounds +revision=b"; do \
		set -- $$part; name=rounds-$$1; dir=$$2; shift 2; \
		log=$$dir/verilator/$$name.log; \
		echo "$$name: running $$*"; \
		start=$$(date +%s); \
		stdbuf -oL $$dir/verilator/V$(SIM_TOP) $$* +period_ns=$(SIM_PERIOD_NS) 2>&1 | tee $$log \
			| grep --line-buffered -E '^cycle [0-9]+: (rounds: input|rounds input [0-9]+(, window| result)|MISMATCH)'; \
		status=$${PIPESTATUS[0]}; \
		echo "$$name: $$(( $$(date +%s) - start )) s"; \
		grep -E 'misses in judged windows|every judged window met' $$log | tail -1; \
		if [ $$status -eq 0 ] && [ "$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1)" = "BENCH PASS" ] \
			&& ! grep -qE 'BENCH FAIL|MISMATCH|%Error' $$log && grep -qE 'bound checks: [1-9]' $$log; then \
			echo "$$name: PASS"; \
		elif grep -q "^$$name " signoff/pending 2>/dev/null; then \
			echo "$$name: FAIL, listed in signoff/pending"; \
		else \
			echo "$$name: FAIL ($$log)"; failed="$$failed $$name"; \
		fi; \
	done; \
	[ -z "$$failed" ]

# ECO b's mutants against the limit runs of revision B, with the checks inside the slice
revb-mutants: revb-rtl
	$(MAKE) --no-print-directory build/bench-revb/cells.v SIM_DESIGN_FILE=build/revb/design.json SIM_DIR=build/bench-revb
	MUTANT_BOUNDS="$(REVB_BOUNDS)" MUTANT_SUMMARIES='bound checks: [1-9];^limit watch: [1-9][0-9]* first cells checked' \
		MUTANT_RUN="+test=registers,limit,arbiter,limit_stream +revision=b" scripts/revb_mutants.sh

# ECO c's mutants against each revision's group write run, with the checks inside the slice
setup-mutants: reva-rtl revb-rtl
	$(MAKE) --no-print-directory build/bench/cells.v SIM_DESIGN_FILE=build/reva/design.json
	$(MAKE) --no-print-directory build/bench-revb/cells.v SIM_DESIGN_FILE=build/revb/design.json SIM_DIR=build/bench-revb
	@failed=""; \
	MUTANT_LIST=eco/setup_mutants.txt MUTANT_DIR=build/setup-mutants/reva MUTANT_DESIGN=build/reva/design.json \
		MUTANT_CELLS=build/bench/cells.v MUTANT_BOUNDS="$(REVA_BOUNDS)" \
		MUTANT_SUMMARIES='bound checks: [1-9];$(SETUP_WATCH_SUMMARY)' MUTANT_RUN="+test=group_race" \
		scripts/revb_mutants.sh || failed="$$failed reva"; \
	MUTANT_LIST=eco/setup_mutants.txt MUTANT_DIR=build/setup-mutants/revb MUTANT_DESIGN=build/revb/design.json \
		MUTANT_CELLS=build/bench-revb/cells.v MUTANT_BOUNDS="$(REVB_BOUNDS)" \
		MUTANT_SUMMARIES='bound checks: [1-9];$(SETUP_WATCH_SUMMARY)' MUTANT_RUN="+test=group_race +revision=b" \
		scripts/revb_mutants.sh || failed="$$failed revb"; \
	if [ -n "$$failed" ]; then echo "setup-mutants: FAIL:$$failed"; exit 1; fi; \
	echo "setup-mutants: PASS"

place: pnr-place
route: pnr-route
gds: variant

# Collect the flow's layout, from which each revision's ECO stages start. The placed and clock
# tree DEFs are made too, since the project's checks and their faults read them.
variant: pnr-finish pnr-place pnr-cts
	mkdir -p build/$(VARIANT)
	cp build/synth/mrb.v build/$(VARIANT)/mrb_synth.v
	cp $(PNR_DIR)/final.def build/$(VARIANT)/mrb_final.def
	cp $(PNR_DIR)/final.gds build/$(VARIANT)/mrb_final.gds

# sign-off groups that need only the sources
ci-function: reva-rtl
	signoff run signoff/mrb.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/function

# constraints and taps on the placed layout
ci-early: pnr-place
	signoff run signoff/mrb.toml -D variant=base --early $(PNR_DIR)/place.def -j 4 --out build/ci/early

# legality, supplies, routing and slack of the routed layout
ci-layout: variant
	signoff run signoff/mrb.toml -D variant=base --only macros,grid,placement,routing,slack -j 4 --out build/ci/layout

# The function checks run beside the flow, and the early run beside the clock tree and routing.
ci: require-tools
	$(MAKE) --no-print-directory -j 3 ci-function ci-routed ci-early ci-function-revb bench bench-revb sustained rounds
	@echo "ci: PASS"

# revision B's patched RTL and its bench runs
ci-function-revb: revb-rtl
	signoff run signoff/mrb.toml -D variant=revb --only design,bench -j 2 --out build/ci/function-revb

# Each revision's routed layout with each ECO stage's added, resized and moved cells marked
revb-picture: $(REVB_DIR)/mrb_final.def $(REVB_DIR)/eco_a/budget.txt $(REVB_DIR)/eco_b/budget.txt $(REVB_DIR)/eco_c/budget.txt
	$(PYTHON_EXE) scripts/draw_layout.py --def $(REVB_DIR)/mrb_final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
		--changes a=$(REVB_DIR)/eco_a/changes.txt --changes b=$(REVB_DIR)/eco_b/changes.txt \
		--changes c=$(REVB_DIR)/eco_c/changes.txt --title "mrb revision B, ECO cells" --output doc/layout_revb.png

reva-picture: $(REVA_DIR)/mrb_final.def $(REVA_DIR)/eco_c/budget.txt
	$(PYTHON_EXE) scripts/draw_layout.py --def $(REVA_DIR)/mrb_final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
		--changes c=$(REVA_DIR)/eco_c/changes.txt --title "mrb revision A, ECO cells" --output doc/layout_reva.png

ci-routed: ci-layout
	$(MAKE) --no-print-directory check-floorplan check-scan equiv-routed

# Rebuild from a clean tree, then run the whole sign-off of each revision, one after the other,
# with the project's checks and the hand-off views. Each revision is made by its ECO stages on
# the flow's routed layout. Each part runs to its end, and the target fails if any part failed.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
signoff:
	@failed=""; \
	for part in signoff-reva signoff-revb; do \
		$(MAKE) --no-print-directory $$part || failed="$$failed $$part"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: PASS"

signoff-reva: reva-files
	@mkdir -p build/signoff
	@failed=""; \
	signoff run signoff/mrb.toml -j 4 $(SIGNOFF_FLAGS) --out build/signoff/mrb-reva || failed="$$failed sign-off"; \
	$(MAKE) --no-print-directory reva-checks || failed="$$failed checks"; \
	$(MAKE) --no-print-directory equiv-routed reva-equiv || failed="$$failed equivalence"; \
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
