# ECO stages on revision A's routed layout, with the team's tools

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
# ECO a repairs hold to 10 ps and pads no end that meets it, keeps a reserve of 30 cells for hold
# repair, repairs setup by sizing alone, keeps the whole channels free and places its new
# registers between their loads and references. With the flow's margin of 15 ps and the repair's
# padding, it buffered 45 old ends that met 14 ps, and legalizing those buffers up to 55 um away
# cost 25 ps of setup on the layout of run rel-8. ECO b starts from a layout whose worst old hold
# path has 12.9 ps, which a margin of 15 ps would buffer for no new path, so it repairs only paths
# that miss 5 ps, which took one cell in its trials, and keeps one cell for that. Its setup repair
# may buffer and takes on the worst tenth of the failing ends, and slew repair keeps a 5 % margin,
# which left the trials' last setup round inside the budget. Only the gap between bank 4's
# memories is kept free of its cells, and its registers stand beside their references, whose clock
# leaves they join.
REVB_HOLD_MARGIN_a := 10
REVB_HOLD_MARGIN_b := 5
REVB_HOLD_RESERVE_a := $(REVB_HOLD_RESERVE)
REVB_HOLD_RESERVE_b := 1
REVB_SLEW_MARGIN_a := 10
REVB_SLEW_MARGIN_b := 5
REVB_HOLD_OPTIONS_a := -hold_missed_only
REVB_HOLD_OPTIONS_b := -hold_missed_only
REVB_SETUP_OPTIONS_a :=
REVB_SETUP_OPTIONS_b := -repair_tns 10
REVB_SETUP_MOVES_a := size
REVB_SETUP_MOVES_b := size buffer
REVB_CHANNELS_a := memory
REVB_CHANNELS_b := link
REVB_REGISTERS_AT_a := neighbours
REVB_REGISTERS_AT_b := reference

# New pins on repeater trees: ECO a takes the branch that reaches each pin first, the other
# stages keep the branch that the update gives. ECO b's trial with the rule ended 28 ps worse,
# since its pins joined the roots of the head cell's trees on its worst path, and the ECO c
# stages keep the layouts of run rel-8.
REVB_TREE_TAPS_a := timed
REVB_TREE_TAPS_b := netlist
REVB_TREE_TAPS_c := netlist
REVB_TREE_TAPS_reva_c := netlist
REVB_TREE_PS_PER_UM := 0.5

# ECO c adds a few gates and no register to a layout that both earlier stages left with setup and
# hold met, so it takes ECO b's settings in both revisions.
$(foreach setting,HOLD_MARGIN HOLD_RESERVE SLEW_MARGIN HOLD_OPTIONS SETUP_OPTIONS SETUP_MOVES CHANNELS REGISTERS_AT,\
	$(eval REVB_$(setting)_c := $(REVB_$(setting)_b))$(eval REVB_$(setting)_reva_c := $(REVB_$(setting)_b)))

# Folder and name of each stage
ECO_DIR_a := $(REVB_DIR)/eco_a
ECO_DIR_b := $(REVB_DIR)/eco_b
ECO_DIR_c := $(REVB_DIR)/eco_c
ECO_DIR_reva_c := $(REVA_DIR)/eco_c
ECO_NAME_a := ECO a
ECO_NAME_b := ECO b
ECO_NAME_c := ECO c of revision B
ECO_NAME_reva_c := ECO c of revision A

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
REVB_REFERENCE_c := $(REVB_REFERENCE_b)
REVB_REFERENCE_reva_c := $(REVB_REFERENCE_a)

# Each stage runs the flow's make in a folder of its own.
REVB_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	OPENROAD_EXE=$(REVB_PNR_TOOL) NUM_CORES=$(REVB_CORES) SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST))

.PHONY: revb revb-files revb-a revb-b revb-c revb-reva-choices revb-budget revb-frozen revb-equiv revb-equiv-a revb-equiv-b revb-equiv-c revb-scan revb-shift revb-checks
.PHONY: reva reva-files reva-budget reva-frozen reva-equiv reva-checks

revb: revb-files revb-budget revb-frozen
revb-files: variant $(REVB_DIR)/mrb_final.def $(REVB_DIR)/mrb_final.gds $(REVB_DIR)/mrb_synth.v
revb-a: $(REVB_DIR)/eco_a/budget.txt
revb-b: $(REVB_DIR)/eco_b/budget.txt
revb-c: $(REVB_DIR)/eco_c/budget.txt
reva: reva-files reva-budget reva-frozen
reva-files: variant $(REVA_DIR)/mrb_final.def $(REVA_DIR)/mrb_final.gds $(REVA_DIR)/mrb_synth.v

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

# Patch a copy with ECO a and ECO b, the RTL of ECO b's stage.
$(REVB_DIR)/eco_b/rtl/mrb.sv: eco/eco_a.patch eco/eco_b.patch $(wildcard rtl/*.sv)
	rm -rf $(@D) $(@D).new
	mkdir -p $(dir $(@D))
	cp -r rtl $(@D).new
	for patch in eco/eco_a.patch eco/eco_b.patch; do \
		output=$$(patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(@D).new < $$patch 2>&1); \
		status=$$?; echo "$$output"; \
		if [ $$status -ne 0 ] || echo "$$output" | grep -qv '^patching file '; then \
			echo "revb: $$patch does not apply cleanly"; exit 1; fi; \
	done
	mv $(@D).new $(@D)

$(REVB_DIR)/rtl/mrb.sv: $(REVB_PATCHES) $(wildcard rtl/*.sv)
	$(MAKE) --no-print-directory revb-rtl

$(REVA_DIR)/rtl/mrb.sv: $(REVA_PATCHES) $(wildcard rtl/*.sv)
	$(MAKE) --no-print-directory reva-rtl

# Stage inputs: ECO a starts from revision A's routed database as the flow leaves it, ECO b from
# ECO a's, revision B's ECO c from ECO b's, and revision A's ECO c from the flow's database.
REVB_RTL_a := $(REVB_DIR)/eco_a/rtl
REVB_RTL_b := $(REVB_DIR)/eco_b/rtl
REVB_RTL_c := $(REVB_DIR)/rtl
REVB_RTL_reva_c := $(REVA_DIR)/rtl
REVB_START_ODB_a := $(PNR_DIR)/final.odb
REVB_START_SDC_a := $(PNR_RESULTS)/6_final.sdc
REVB_START_DEF_a := $(PNR_DIR)/final.def
REVB_START_ODB_b := $(REVB_ABS)/eco_a/orfs/results/asap7/mrb/base/6_final.odb
REVB_START_SDC_b := $(REVB_ABS)/eco_a/orfs/results/asap7/mrb/base/6_final.sdc
REVB_START_DEF_b := $(REVB_DIR)/eco_a/final.def
REVB_START_ODB_c := $(REVB_ABS)/eco_b/orfs/results/asap7/mrb/base/6_final.odb
REVB_START_SDC_c := $(REVB_ABS)/eco_b/orfs/results/asap7/mrb/base/6_final.sdc
REVB_START_DEF_c := $(REVB_DIR)/eco_b/final.def
REVB_START_ODB_reva_c := $(PNR_DIR)/final.odb
REVB_START_SDC_reva_c := $(PNR_RESULTS)/6_final.sdc
REVB_START_DEF_reva_c := $(PNR_DIR)/final.def

# Build one ECO stage: synthesis like revision A, scan netlist, layout, GDS and budget
define revb_stage
REVB_STAGE_$(1) := $(abspath $(ECO_DIR_$(1)))
REVB_RESULTS_$(1) := $(abspath $(ECO_DIR_$(1)))/orfs/results/asap7/mrb/base

$(ECO_DIR_$(1))/synth/mrb.v: $(REVB_RTL_$(1))/mrb.sv $(REVB_DIR)/reva_synth/choices.txt tools/synth_eco.tcl
	rm -rf $$(@D) && mkdir -p $$(@D)
	@echo "revb: synthesizing $(ECO_NAME_$(1)) like revision A"
	MRB_SYNTH_LIKE=$(REVB_DIR)/reva_synth/choices.txt gatesyn --run-record $$(@D)/run.json tools/synth_eco.tcl \
		$$(@D) $(SYNTH_SDC) $$(call REVB_SOURCES_OF,$(REVB_RTL_$(1))) > $$(@D)/synth.log 2>&1 \
		|| { tail -20 $$(@D)/synth.log; exit 1; }
	grep -E "FLOW-040|FLOW-063|PROOF-001" $$(@D)/synth.log

# Trace the start layout's chains and give the new netlist the layout's scan cells and chains
$(ECO_DIR_$(1))/start_chains.txt: $$(REVB_START_ODB_$(1)) flow/eco_chains.tcl flow/eco_export_chains.tcl
	mkdir -p $$(@D)
	MRB_ECO_START_ODB=$$(abspath $$(REVB_START_ODB_$(1))) MRB_ECO_START_CHAINS=$$(abspath $$@) \
		$(REVB_PNR_TOOL) -threads $(REVB_CORES) -exit flow/eco_export_chains.tcl > $$(@D)/start_chains.log 2>&1 \
		|| { tail -20 $$(@D)/start_chains.log; exit 1; }
	grep "^chains:" $$(@D)/start_chains.log

$(ECO_DIR_$(1))/scan.v: $(ECO_DIR_$(1))/synth/mrb.v $(ECO_DIR_$(1))/start_chains.txt flow/eco_scan_netlist.tcl
	MRB_ECO_SYNTH_NETLIST=$$(abspath $$<) MRB_ECO_START_CHAINS=$$(abspath $(ECO_DIR_$(1))/start_chains.txt) \
		MRB_ECO_REFERENCE='$(REVB_REFERENCE_$(1))' MRB_ECO_SCAN_NETLIST=$$(abspath $$@) \
		$(REVB_FLOW) WORK_HOME=$$(REVB_STAGE_$(1))/orfs run RUN_SCRIPT=$(abspath flow/eco_scan_netlist.tcl) \
		> $$(@D)/scan.log 2>&1 || { tail -20 $$(@D)/scan.log; exit 1; }
	grep "^scan netlist:" $$(@D)/scan.log

# Lay out the stage on its starting database
$$(REVB_RESULTS_$(1))/6_final.odb: $(ECO_DIR_$(1))/scan.v $$(REVB_START_ODB_$(1)) flow/eco.tcl flow/eco_chains.tcl \
		tools/eco_update.tcl tools/eco_repair.tcl
	rm -f $$(REVB_RESULTS_$(1))/6_*
	mkdir -p $$(REVB_RESULTS_$(1))
	cp $$(REVB_START_ODB_$(1)) $$(REVB_RESULTS_$(1))/start.odb
	cp $$(REVB_START_SDC_$(1)) $$(REVB_RESULTS_$(1))/start.sdc
	@echo "revb: $(ECO_NAME_$(1)) on the routed layout"
	MRB_ECO_START=start MRB_ECO_REPORT=$$(REVB_STAGE_$(1))/layout.txt MRB_ECO_CHAINS=$$(REVB_STAGE_$(1))/chains.txt \
		MRB_ECO_SCAN_NETLIST=$$(REVB_STAGE_$(1))/scan.v MRB_ECO_REFERENCE='$(REVB_REFERENCE_$(1))' \
		MRB_ECO_NETLIST_HOOK=$(abspath tools/eco_update.tcl) MRB_ECO_REPAIR_HOOK=$(abspath tools/eco_repair.tcl) \
		MRB_ECO_BUDGET=$(REVB_BUDGET) MRB_ECO_HOLD_RESERVE=$(REVB_HOLD_RESERVE_$(1)) MRB_ECO_REPAIR_ROUNDS=$(REVB_REPAIR_ROUNDS) \
		MRB_ECO_HOLD_MARGIN=$(REVB_HOLD_MARGIN_$(1)) MRB_ECO_CHANNELS=$(REVB_CHANNELS_$(1)) \
		MRB_ECO_HOLD_OPTIONS='$(REVB_HOLD_OPTIONS_$(1))' MRB_ECO_SETUP_OPTIONS='$(REVB_SETUP_OPTIONS_$(1))' \
		MRB_ECO_SETUP_MOVES='$(REVB_SETUP_MOVES_$(1))' \
		MRB_ECO_REGISTERS_AT=$(REVB_REGISTERS_AT_$(1)) MRB_ECO_SLEW_MARGIN=$(REVB_SLEW_MARGIN_$(1)) \
		MRB_ECO_TREE_TAPS=$(REVB_TREE_TAPS_$(1)) MRB_ECO_TREE_PS_PER_UM=$(REVB_TREE_PS_PER_UM) \
		$(REVB_FLOW) WORK_HOME=$$(REVB_STAGE_$(1))/orfs run RUN_SCRIPT=$(abspath flow/eco.tcl) \
		> $$(REVB_STAGE_$(1))/layout.log 2>&1 || { tail -40 $$(REVB_STAGE_$(1))/layout.log; exit 1; }
	cat $$(REVB_STAGE_$(1))/layout.txt
	test -s $$@

$(ECO_DIR_$(1))/final.def: $$(REVB_RESULTS_$(1))/6_final.odb
	cp $$(REVB_RESULTS_$(1))/6_final.def $$@
	cp $$(REVB_RESULTS_$(1))/6_final.v $(ECO_DIR_$(1))/final.v

# Stream the GDS with the flow's own merge step
$(ECO_DIR_$(1))/final.gds: $$(REVB_RESULTS_$(1))/6_final.odb
	$(REVB_FLOW) WORK_HOME=$$(REVB_STAGE_$(1))/orfs do-gds > $(ECO_DIR_$(1))/gds.log 2>&1 \
		|| { tail -20 $(ECO_DIR_$(1))/gds.log; exit 1; }
	cp $$(REVB_RESULTS_$(1))/6_final.gds $$@

# Count the stage's changes against its start, and fail over the budget
$(ECO_DIR_$(1))/budget.txt: $(ECO_DIR_$(1))/final.def $(ECO_DIR_$(1))/final.gds scripts/eco_budget.py
	python3 scripts/eco_budget.py --name "$(ECO_NAME_$(1))" --max-changed $(REVB_BUDGET) --max-moved $(REVB_MOVES) \
		--list $(ECO_DIR_$(1))/changes.txt $$(REVB_START_DEF_$(1)) $(ECO_DIR_$(1))/final.def | tee $$@.new
	@! grep -q "^FAIL" $$@.new
	mv $$@.new $$@

# Prove the stage's routed netlist equal to its patched RTL
eco-equiv-$(1): $(ECO_DIR_$(1))/final.def
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(ECO_DIR_$(1))/synth \
		SYNTH_SOURCES="$$(call REVB_SOURCES_OF,$(REVB_RTL_$(1)))" \
		EQCHECK_NETLIST=$(ECO_DIR_$(1))/final.v EQCHECK_STAGES=$(ECO_DIR_$(1))/synth/stages \
		EQCHECK_DIR=$$(shell mkdir -p $(ECO_DIR_$(1)) && realpath $(ECO_DIR_$(1)))/eqcheck
endef

$(foreach stage,a b c reva_c,$(eval $(call revb_stage,$(stage))))

# Each stage starts where the one before it passed its budget
$(REVB_DIR)/eco_b/start_chains.txt: $(REVB_DIR)/eco_a/budget.txt
$(REVB_DIR)/eco_c/start_chains.txt: $(REVB_DIR)/eco_b/budget.txt

# Each revision is the result of its last stage, with the netlist of the RTL carrying its
# patches. The files are made also when a stage is over its budget, so that sign-off can report
# on them, and make revb or make reva then fails at the budget.
define revision_files
$(1)/mrb_final.def: $(ECO_DIR_$(2))/final.def
	cp $(ECO_DIR_$(2))/final.def $$@
	cp $(ECO_DIR_$(2))/final.v $(1)/mrb_final.v

$(1)/mrb_final.gds: $(ECO_DIR_$(2))/final.gds
	cp $$< $$@

$(1)/mrb_synth.v: $(ECO_DIR_$(2))/synth/mrb.v
	cp $$< $$@
endef

$(eval $(call revision_files,$(REVB_DIR),c))
$(eval $(call revision_files,$(REVA_DIR),reva_c))

revb-budget: $(REVB_DIR)/eco_a/budget.txt $(REVB_DIR)/eco_b/budget.txt $(REVB_DIR)/eco_c/budget.txt
reva-budget: $(REVA_DIR)/eco_c/budget.txt

# Hold the memories and the supply grid of each revision to the flow's layout
revb-frozen: $(REVB_DIR)/mrb_final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(PNR_DIR)/final.def $(REVB_DIR)/mrb_final.def

reva-frozen: $(REVA_DIR)/mrb_final.def scripts/eco_frozen.py
	python3 scripts/eco_frozen.py $(PNR_DIR)/final.def $(REVA_DIR)/mrb_final.def

# Prove each stage against its patched RTL: ECO a against revision A plus ECO a, ECO b against
# ECO a and b, revision B's ECO c against all three, and revision A's ECO c against ECO c alone
revb-equiv-a: eco-equiv-a
revb-equiv-b: eco-equiv-b
revb-equiv-c: eco-equiv-c
revb-equiv: revb-equiv-a revb-equiv-b revb-equiv-c
reva-equiv: eco-equiv-reva_c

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
		CHECKS_RTL="$(call REVB_SOURCES_OF,$(REVB_RTL_c))" || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "revb-checks: FAIL:$$failed"; exit 1; fi; \
	echo "revb-checks: PASS"

# The same checks on revision A's layout with ECO c
REVA_CHECKS := $(REVA_DIR)/checks
reva-checks: $(REVA_DIR)/mrb_final.def
	@failed=""; \
	$(MAKE) --no-print-directory reva-budget || failed="$$failed budget"; \
	$(MAKE) --no-print-directory reva-frozen || failed="$$failed frozen"; \
	$(MAKE) --no-print-directory checks CHECK_FINAL_DEF=$(REVA_DIR)/mrb_final.def CHECK_SCAN_DEF=$(REVA_DIR)/mrb_final.def \
		CHECK_SYNTH_NETLIST=$(REVA_DIR)/mrb_synth.v CHECKS_DIR=$(REVA_CHECKS) \
		CHECKS_RTL="$(call REVB_SOURCES_OF,$(REVB_RTL_reva_c))" || failed="$$failed checks"; \
	if [ -n "$$failed" ]; then echo "reva-checks: FAIL:$$failed"; exit 1; fi; \
	echo "reva-checks: PASS"

# Each revision's hand-off reads its ECO c stage's database and proof. These are set here rather
# than in pnr.mk, whose content is an input of every layout stage.
HANDOFF_ODB_revb = $(REVB_RESULTS_c)/6_final.odb
HANDOFF_PROOF_revb = $(ECO_DIR_c)/eqcheck
HANDOFF_ODB_reva = $(REVB_RESULTS_reva_c)/6_final.odb
HANDOFF_NETLIST_reva = $(REVA_DIR)/mrb_final.v
HANDOFF_PROOF_reva = $(ECO_DIR_reva_c)/eqcheck
HANDOFF_LAYOUT_reva = reva
