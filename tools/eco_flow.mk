# Revision B layout by ECO on revision A, with the team's tools

REVB_ABS := $(abspath $(REVB_DIR))
REVB_SOURCES_OF = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed 's|rtl/|$(1)/|g')
REVB_PNR_TOOL := /usr/local/bin/laypnr
REVB_CORES ?= 4

# ECO budget of each stage, and the share that setup repair leaves to hold repair
REVB_BUDGET ?= 400
REVB_MOVES ?= 1500
REVB_HOLD_RESERVE ?= 30
REVB_REPAIR_ROUNDS ?= 8

# Repair, bank channels and register places of each stage
# ECO a keeps the flow's hold margin of 15 ps, a reserve of 30 cells for hold repair, setup
# repair by sizing alone, the whole channels free and its new registers between their loads and
# references. ECO b starts from a layout whose worst old hold path has 12.9 ps, which that margin
# would buffer for no new path, so it repairs only paths that miss 5 ps, which took one cell in
# its trials, and keeps one cell for that. Its setup repair may buffer and takes on the worst
# tenth of the failing ends, and slew repair keeps a 5 % margin, which left the trials' last
# setup round inside the budget. Only the gap between bank 4's memories is kept free of its
# cells, and its registers stand beside their references, whose clock leaves they join.
REVB_HOLD_MARGIN_a := 15
REVB_HOLD_MARGIN_b := 5
REVB_HOLD_RESERVE_a := $(REVB_HOLD_RESERVE)
REVB_HOLD_RESERVE_b := 1
REVB_SLEW_MARGIN_a := 10
REVB_SLEW_MARGIN_b := 5
REVB_HOLD_OPTIONS_a :=
REVB_HOLD_OPTIONS_b := -hold_missed_only
REVB_SETUP_OPTIONS_a :=
REVB_SETUP_OPTIONS_b := -repair_tns 10
REVB_SETUP_MOVES_a := size
REVB_SETUP_MOVES_b := size buffer
REVB_CHANNELS_a := memory
REVB_CHANNELS_b := link
REVB_REGISTERS_AT_a := neighbours
REVB_REGISTERS_AT_b := reference

# New registers of each ECO and the register whose clock leaf, scan enable leaf and chain place
# each takes, as a pattern of the new name and the replacement that makes the reference's. The
# first rule that matches counts. Each arbiter's hold-off flop follows that arbiter's round-robin
# register, and CONFIG.LIMIT follows CONFIG.ENABLE. Each group's match enable follows the
# group's non-empty flag, which lies beside the group's length registers, and the copy of LIMIT
# the non-empty flag of group 18, between the two ends of the group strip.
REVB_REFERENCE_a := {^(g_bank\[[0-7]\]\.u_bank\.u_arbiter)\.link_first} {\1.last[0]}
REVB_REFERENCE_b := $(REVB_REFERENCE_a) {^u_regs\.retention_limit\[[0-3]\]} {u_regs.slice_enable} \
	{^u_ingress\.limit_copy\[[0-3]\]} {u_reclaim.nonempty[18]} \
	{^u_ingress\.match_enable\[([0-9]+)\]} {u_reclaim.nonempty[\1]}

# Each stage runs the flow's make in a folder of its own.
REVB_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(REVB_PNR_TOOL) NUM_CORES=$(REVB_CORES) SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST))

.PHONY: revb revb-files revb-a revb-b revb-reva-choices revb-budget revb-frozen revb-equiv revb-equiv-a revb-equiv-b revb-scan revb-shift revb-checks

revb: revb-files revb-budget revb-frozen
revb-files: variant $(REVB_DIR)/mrb_final.def $(REVB_DIR)/mrb_final.gds $(REVB_DIR)/mrb_synth.v
revb-a: $(REVB_DIR)/eco_a/budget.txt
revb-b: $(REVB_DIR)/eco_b/budget.txt

# Synthesize revision A again with the choices written, and hold the netlist to the one that
# was laid out, so that the ECO netlists are built like it.
revb-reva-choices: $(REVB_DIR)/reva_synth/choices.txt
$(REVB_DIR)/reva_synth/choices.txt: $(SYNTH_DIR)/mrb.v tools/synth_eco.tcl
	rm -rf $(@D) && mkdir -p $(@D)
	@echo "revb: synthesizing revision A again to write its choices"
	gatesyn --run-record $(@D)/run.json tools/synth_eco.tcl $(@D) $(SYNTH_SDC) $(SYNTH_SOURCES) \
		> $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	cmp $(@D)/mrb.v $(SYNTH_DIR)/mrb.v
	@echo "revb: the netlist equals revision A's byte for byte"

# Patch a copy of the frozen RTL with ECO a alone, as revb-rtl patches it with both.
$(REVB_DIR)/eco_a/rtl/mrb.sv: eco/eco_a.patch $(wildcard rtl/*.sv)
	rm -rf $(@D) $(@D).new
	mkdir -p $(dir $(@D))
	cp -r rtl $(@D).new
	output=$$(patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D).new < eco/eco_a.patch 2>&1); \
		status=$$?; echo "$$output"; \
		if [ $$status -ne 0 ] || echo "$$output" | grep -qv '^patching file '; then \
			echo "revb: eco/eco_a.patch does not apply cleanly"; exit 1; fi
	mv $(@D).new $(@D)

$(REVB_DIR)/rtl/mrb.sv: eco/eco_a.patch eco/eco_b.patch $(wildcard rtl/*.sv)
	$(MAKE) --no-print-directory revb-rtl

# Stage inputs: ECO a starts from revision A's routed database, ECO b from ECO a's.
REVB_RTL_a := $(REVB_DIR)/eco_a/rtl
REVB_RTL_b := $(REVB_DIR)/rtl
REVB_START_ODB_a := $(PNR_DIR)/final.odb
REVB_START_SDC_a := $(PNR_RESULTS)/6_final.sdc
REVB_START_DEF_a := $(PNR_DIR)/final.def
REVB_START_ODB_b := $(REVB_ABS)/eco_a/orfs/results/asap7/mrb/base/6_final.odb
REVB_START_SDC_b := $(REVB_ABS)/eco_a/orfs/results/asap7/mrb/base/6_final.sdc
REVB_START_DEF_b := $(REVB_DIR)/eco_a/final.def

# Build one ECO stage: synthesis like revision A, scan netlist, layout, GDS and budget
define revb_stage
REVB_STAGE_$(1) := $(REVB_ABS)/eco_$(1)
REVB_RESULTS_$(1) := $(REVB_ABS)/eco_$(1)/orfs/results/asap7/mrb/base

$(REVB_DIR)/eco_$(1)/synth/mrb.v: $(REVB_RTL_$(1))/mrb.sv $(REVB_DIR)/reva_synth/choices.txt tools/synth_eco.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "revb: synthesizing ECO $(1) like revision A"
	MRB_SYNTH_LIKE=$(REVB_DIR)/reva_synth/choices.txt gatesyn --run-record $$(@D)/run.json tools/synth_eco.tcl \
		$$(@D) $(SYNTH_SDC) $$(call REVB_SOURCES_OF,$(REVB_RTL_$(1))) > $$(@D)/synth.log 2>&1 \
		|| { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-063|PROOF-001" $$(@D)/synth.log

# Trace the start layout's chains and give the new netlist the layout's scan cells and chains
$(REVB_DIR)/eco_$(1)/start_chains.txt: $$(REVB_START_ODB_$(1)) flow/eco_chains.tcl flow/eco_export_chains.tcl
	mkdir -p $$(@D)
	MRB_ECO_START_ODB=$$(abspath $$(REVB_START_ODB_$(1))) MRB_ECO_START_CHAINS=$$(abspath $$@) \
		$(REVB_PNR_TOOL) -threads $(REVB_CORES) -exit flow/eco_export_chains.tcl > $$(@D)/start_chains.log 2>&1 \
		|| { tail -20 $$(@D)/start_chains.log; exit 1; }
	grep "^chains:" $$(@D)/start_chains.log

$(REVB_DIR)/eco_$(1)/scan.v: $(REVB_DIR)/eco_$(1)/synth/mrb.v $(REVB_DIR)/eco_$(1)/start_chains.txt flow/eco_scan_netlist.tcl
	MRB_ECO_SYNTH_NETLIST=$$(abspath $$<) MRB_ECO_START_CHAINS=$$(abspath $(REVB_DIR)/eco_$(1)/start_chains.txt) \
		MRB_ECO_REFERENCE='$(REVB_REFERENCE_$(1))' MRB_ECO_SCAN_NETLIST=$$(abspath $$@) \
		$(REVB_FLOW) WORK_HOME=$$(REVB_STAGE_$(1))/orfs run RUN_SCRIPT=$(abspath flow/eco_scan_netlist.tcl) \
		> $$(@D)/scan.log 2>&1 || { tail -20 $$(@D)/scan.log; exit 1; }
	grep "^scan netlist:" $$(@D)/scan.log

# Lay out the stage on its starting database
$$(REVB_RESULTS_$(1))/6_final.odb: $(REVB_DIR)/eco_$(1)/scan.v $$(REVB_START_ODB_$(1)) flow/eco.tcl flow/eco_chains.tcl \
		tools/eco_update.tcl tools/eco_repair.tcl
	rm -f $$(REVB_RESULTS_$(1))/6_*
	mkdir -p $$(REVB_RESULTS_$(1))
	cp $$(REVB_START_ODB_$(1)) $$(REVB_RESULTS_$(1))/start.odb
	cp $$(REVB_START_SDC_$(1)) $$(REVB_RESULTS_$(1))/start.sdc
	@echo "revb: ECO $(1) on the routed layout"
	MRB_ECO_START=start MRB_ECO_REPORT=$$(REVB_STAGE_$(1))/layout.txt MRB_ECO_CHAINS=$$(REVB_STAGE_$(1))/chains.txt \
		MRB_ECO_SCAN_NETLIST=$$(REVB_STAGE_$(1))/scan.v MRB_ECO_REFERENCE='$(REVB_REFERENCE_$(1))' \
		MRB_ECO_NETLIST_HOOK=$(abspath tools/eco_update.tcl) MRB_ECO_REPAIR_HOOK=$(abspath tools/eco_repair.tcl) \
		MRB_ECO_BUDGET=$(REVB_BUDGET) MRB_ECO_HOLD_RESERVE=$(REVB_HOLD_RESERVE_$(1)) MRB_ECO_REPAIR_ROUNDS=$(REVB_REPAIR_ROUNDS) \
		MRB_ECO_HOLD_MARGIN=$(REVB_HOLD_MARGIN_$(1)) MRB_ECO_CHANNELS=$(REVB_CHANNELS_$(1)) \
		MRB_ECO_HOLD_OPTIONS='$(REVB_HOLD_OPTIONS_$(1))' MRB_ECO_SETUP_OPTIONS='$(REVB_SETUP_OPTIONS_$(1))' \
		MRB_ECO_SETUP_MOVES='$(REVB_SETUP_MOVES_$(1))' \
		MRB_ECO_REGISTERS_AT=$(REVB_REGISTERS_AT_$(1)) MRB_ECO_SLEW_MARGIN=$(REVB_SLEW_MARGIN_$(1)) \
		$(REVB_FLOW) WORK_HOME=$$(REVB_STAGE_$(1))/orfs run RUN_SCRIPT=$(abspath flow/eco.tcl) \
		> $$(REVB_STAGE_$(1))/layout.log 2>&1 || { tail -40 $$(REVB_STAGE_$(1))/layout.log; exit 1; }
	cat $$(REVB_STAGE_$(1))/layout.txt
	test -s $$@

$(REVB_DIR)/eco_$(1)/final.def: $$(REVB_RESULTS_$(1))/6_final.odb
	cp $$(REVB_RESULTS_$(1))/6_final.def $$@
	cp $$(REVB_RESULTS_$(1))/6_final.v $(REVB_DIR)/eco_$(1)/final.v

# Stream the GDS with the flow's own merge step
$(REVB_DIR)/eco_$(1)/final.gds: $$(REVB_RESULTS_$(1))/6_final.odb
	$(REVB_FLOW) WORK_HOME=$$(REVB_STAGE_$(1))/orfs do-gds > $(REVB_DIR)/eco_$(1)/gds.log 2>&1 \
		|| { tail -20 $(REVB_DIR)/eco_$(1)/gds.log; exit 1; }
	cp $$(REVB_RESULTS_$(1))/6_final.gds $$@

# Count the stage's changes against its start, and fail over the budget
$(REVB_DIR)/eco_$(1)/budget.txt: $(REVB_DIR)/eco_$(1)/final.def $(REVB_DIR)/eco_$(1)/final.gds scripts/eco_budget.py
	python3 scripts/eco_budget.py --name "ECO $(1)" --max-changed $(REVB_BUDGET) --max-moved $(REVB_MOVES) \
		--list $(REVB_DIR)/eco_$(1)/changes.txt $$(REVB_START_DEF_$(1)) $(REVB_DIR)/eco_$(1)/final.def | tee $$@.new
	@! grep -q "^FAIL" $$@.new
	mv $$@.new $$@

# Prove the stage's routed netlist equal to its patched RTL
revb-equiv-$(1): $(REVB_DIR)/eco_$(1)/final.def
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(REVB_DIR)/eco_$(1)/synth \
		SYNTH_SOURCES="$$(call REVB_SOURCES_OF,$(REVB_RTL_$(1)))" \
		EQCHECK_NETLIST=$(REVB_DIR)/eco_$(1)/final.v EQCHECK_STAGES=$(REVB_DIR)/eco_$(1)/synth/stages \
		EQCHECK_DIR=$$(shell mkdir -p build && realpath build)/revb/eco_$(1)/eqcheck
endef

$(eval $(call revb_stage,a))
$(eval $(call revb_stage,b))

# ECO b starts where ECO a passed its budget
$(REVB_DIR)/eco_b/start_chains.txt: $(REVB_DIR)/eco_a/budget.txt

# Revision B is the result of ECO b, with the netlist of the RTL carrying both patches. The files
# are made also when ECO b is over its budget, so that sign-off can report on them, and make revb
# then fails at the budget.
$(REVB_DIR)/mrb_final.def: $(REVB_DIR)/eco_b/final.def
	cp $(REVB_DIR)/eco_b/final.def $@
	cp $(REVB_DIR)/eco_b/final.v $(REVB_DIR)/mrb_final.v

$(REVB_DIR)/mrb_final.gds: $(REVB_DIR)/eco_b/final.gds
	cp $< $@

$(REVB_DIR)/mrb_synth.v: $(REVB_DIR)/eco_b/synth/mrb.v
	cp $< $@

revb-budget: $(REVB_DIR)/eco_a/budget.txt $(REVB_DIR)/eco_b/budget.txt

# Hold the memories and the supply grid of revision B to revision A's
revb-frozen: $(REVB_DIR)/mrb_final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(PNR_DIR)/final.def $(REVB_DIR)/mrb_final.def

# Prove each stage against its patched RTL: ECO a against revision A plus ECO a, ECO b against
# both patches
revb-equiv: revb-equiv-a revb-equiv-b

# Check the chains of revision B and shift through them in the simulator
REVB_CHECKS := $(REVB_DIR)/checks
revb-scan: $(REVB_DIR)/mrb_final.def
	$(MAKE) --no-print-directory check-scan CHECK_SCAN_DEF=$(REVB_DIR)/mrb_final.def CHECKS_DIR=$(REVB_CHECKS)

revb-shift: $(REVB_DIR)/mrb_final.def
	$(MAKE) --no-print-directory check-shift CHECK_SCAN_DEF=$(REVB_DIR)/mrb_final.def CHECKS_DIR=$(REVB_CHECKS)

# The project's checks on revision B's layout, netlist and RTL, with its own budget and frozen
# compares. Each runs to its end, and the target fails if any failed.
revb-checks: $(REVB_DIR)/mrb_final.def
	@failed=""; \
	$(MAKE) --no-print-directory revb-budget || failed="$$failed budget"; \
	$(MAKE) --no-print-directory revb-frozen || failed="$$failed frozen"; \
	$(MAKE) --no-print-directory checks CHECK_FINAL_DEF=$(REVB_DIR)/mrb_final.def CHECK_SCAN_DEF=$(REVB_DIR)/mrb_final.def \
		CHECK_SYNTH_NETLIST=$(REVB_DIR)/mrb_synth.v CHECKS_DIR=$(REVB_CHECKS) \
		CHECKS_RTL="$(call REVB_SOURCES_OF,$(REVB_RTL_b))" || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "revb-checks: FAIL:$$failed"; exit 1; fi; \
	echo "revb-checks: PASS"

# Revision B's hand-off reads ECO b's database and proof. These are set here rather than beside
# revision A's in pnr.mk, whose content is an input of every layout stage.
HANDOFF_ODB_revb = $(REVB_RESULTS_b)/6_final.odb
HANDOFF_PROOF_revb = build/revb/eco_b/eqcheck
