# Revision B layout by ECO on revision A, with the team's tools

REVB_SYNTH_DIR := $(REVB_DIR)/synth
REVB_ECO_DIR := $(REVB_DIR)/eco
REVB_WORK := $(abspath $(REVB_DIR))/orfs
REVB_RESULTS := $(REVB_WORK)/results/asap7/mrb/base
REVB_SOURCES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVB_DIR)/design.json"))["files"]))')

# The layout steps run in a flow folder of their own, started from revision A's routed database.
REVB_FLOW = $(PNR_FLOW) WORK_HOME=$(REVB_WORK)

.PHONY: revb revb-synth revb-patch revb-layout revb-check revb-equiv

revb: $(REVB_DIR)/mrb_synth.v $(REVB_DIR)/mrb_final.def $(REVB_DIR)/mrb_final.gds
revb-synth: $(REVB_DIR)/mrb_synth.v
revb-patch: $(REVB_ECO_DIR)/patch.tcl
revb-layout: $(REVB_DIR)/mrb_final.def

# Synthesize the patched RTL with revision A's script and settings
$(REVB_DIR)/mrb_synth.v: revb-rtl
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(REVB_SYNTH_DIR) SYNTH_SOURCES="$(REVB_SOURCES)"
	cmp -s $(REVB_SYNTH_DIR)/mrb.v $@ || cp $(REVB_SYNTH_DIR)/mrb.v $@

# Write the functional patch from revision A's routed netlist
$(REVB_ECO_DIR)/patch.tcl: $(REVB_DIR)/mrb_synth.v $(PNR_DIR)/final.v $(PNR_DIR)/final.def scripts/eco_patch.py
	mkdir -p $(REVB_ECO_DIR)
	python3 scripts/eco_patch.py --layout $(PNR_DIR)/final.v --placement $(PNR_DIR)/final.def --target $(REVB_DIR)/mrb_synth.v \
		--liberty $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) --patch $@.new --report $(REVB_ECO_DIR)/patch.txt \
		> $(REVB_ECO_DIR)/patch.log 2>&1 || { tail -20 $(REVB_ECO_DIR)/patch.log; exit 1; }
	grep -E "differing|added|reused|without loads" $(REVB_ECO_DIR)/patch.log
	mv $@.new $@

# Apply the patch to the routed database, then place, repair, route and fill
$(REVB_RESULTS)/6_final.odb: $(REVB_ECO_DIR)/patch.tcl $(PNR_DIR)/final.odb flow/eco.tcl
	rm -f $(REVB_RESULTS)/6_final.*
	mkdir -p $(REVB_RESULTS)
	cp $(PNR_DIR)/final.odb $(REVB_RESULTS)/reva.odb
	cp $(PNR_RESULTS)/6_final.sdc $(REVB_RESULTS)/reva.sdc
	@echo "revb: applying the patch to the routed layout"
	MRB_ECO_START=reva MRB_ECO_PATCH=$(abspath $(REVB_ECO_DIR)/patch.tcl) MRB_ECO_REPORT=$(abspath $(REVB_ECO_DIR)/layout.txt) \
		$(REVB_FLOW) run RUN_SCRIPT=$(abspath flow/eco.tcl) > $(REVB_ECO_DIR)/layout.log 2>&1 \
		|| { tail -40 $(REVB_ECO_DIR)/layout.log; exit 1; }
	cat $(REVB_ECO_DIR)/layout.txt
	test -s $@

$(REVB_DIR)/mrb_final.def: $(REVB_RESULTS)/6_final.odb
	cp $(REVB_RESULTS)/6_final.def $@
	cp $(REVB_RESULTS)/6_final.v $(REVB_DIR)/mrb_final.v

# Stream the GDS with the flow's own merge step
$(REVB_DIR)/mrb_final.gds: $(REVB_RESULTS)/6_final.odb
	$(REVB_FLOW) do-gds > $(REVB_ECO_DIR)/gds.log 2>&1 || { tail -20 $(REVB_ECO_DIR)/gds.log; exit 1; }
	cp $(REVB_RESULTS)/6_final.gds $@

# Simulate the ECO'd netlist against the patched synthesis with a draw of its own, as a quick
# screen before the proof. The patch was built from other draws, so this one can show a wrong match.
revb-check: $(REVB_DIR)/mrb_final.def
	python3 scripts/eco_patch.py --budget 0 --seed 7 --words 1024 --check-words 1 --layout $(REVB_DIR)/mrb_final.v \
		--target $(REVB_DIR)/mrb_synth.v --liberty $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) \
		--patch $(REVB_ECO_DIR)/check.tcl --report $(REVB_ECO_DIR)/check.txt > $(REVB_ECO_DIR)/check.log 2>&1 \
		|| { tail -20 $(REVB_ECO_DIR)/check.log; exit 1; }
	@grep "endpoints differ" $(REVB_ECO_DIR)/check.log
	@grep -q "^eco_patch: 0 endpoints differ" $(REVB_ECO_DIR)/check.log

# Prove the ECO'd netlist equal to the patched RTL, as the revision A netlist is proved
revb-equiv: $(REVB_DIR)/mrb_final.def
	$(MAKE) --no-print-directory eqcheck SYNTH_DIR=$(REVB_SYNTH_DIR) SYNTH_SOURCES="$(REVB_SOURCES)" \
		EQCHECK_NETLIST=$(REVB_DIR)/mrb_final.v EQCHECK_STAGES=$(REVB_SYNTH_DIR)/stages \
		EQCHECK_DIR=$(shell mkdir -p build && realpath build)/revb/eqcheck
