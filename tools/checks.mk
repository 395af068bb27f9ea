# Nampa-MRB project checks: the targets that the sign-off command does not measure

CHECKS_DIR := build/checks
CHECKS_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
CHECKS_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECKS_SHOW := grep -E '^(PASS|FAIL|INFO|ERROR|Error|\[ERROR|Reading|Tracing|Wrote|check_| +interface|[a-z_]+_(inputs|outputs|ready) )'

# inputs
CHECK_SYNTH_NETLIST ?= build/synth/mrb.v
CHECK_PLACED_DEF ?= build/pnr/place.def
CHECK_SCAN_DEF ?= $(CHECK_LAYOUT_DEF)
CHECK_CTS_DEF ?= build/pnr/cts.def
CHECK_FINAL_DEF ?= build/pnr/final.def
CHECK_LAYOUT_DEF ?= $(if $(wildcard $(CHECK_FINAL_DEF)),$(CHECK_FINAL_DEF),$(CHECK_PLACED_DEF))
CHECK_PORTS_DEF ?= $(if $(wildcard $(CHECK_FINAL_DEF)),$(CHECK_FINAL_DEF),$(CHECK_CTS_DEF))

CHECKS_MODELS := $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["bench"]["files"] if f.startswith("models/")))')
CHECKS_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS_POPPY := poppy sim --threads 4 --seed 1

.PHONY: checks check-floorplan check-scan check-shift check-xprop check-xprop-netlist check-slvt check-ports

# Run every check, and fail at the end if any failed.
checks:
	@failed=""; \
	for check in check-floorplan check-scan check-shift check-xprop check-xprop-netlist check-slvt check-ports; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL:$$failed"; exit 1; fi; \
	echo "checks: PASS"

# floorplan, pins and layers on the final layout, or the placed one before routing
check-floorplan:
	@mkdir -p $(CHECKS_DIR)
	@DEF=$(CHECK_LAYOUT_DEF) SYNTH_NETLIST=$(CHECK_SYNTH_NETLIST) FLOW_CONFIG=flow/config.mk PLATFORM_DIR=$(CHECKS_PLATFORM) \
		$(CHECKS_OPENROAD) scripts/check_floorplan.tcl > $(CHECKS_DIR)/floorplan.log 2>&1; \
		status=$$?; $(CHECKS_SHOW) $(CHECKS_DIR)/floorplan.log; \
		tail -1 $(CHECKS_DIR)/floorplan.log | grep -q '^check_floorplan: PASS' && [ $$status -eq 0 ]

# scan chains on the final layout, or the placed one before routing
check-scan:
	@mkdir -p $(CHECKS_DIR)
	@DEF=$(CHECK_SCAN_DEF) CHAIN_TABLE=$(CHECKS_DIR)/scan_chains.txt PLATFORM_DIR=$(CHECKS_PLATFORM) \
		$(CHECKS_OPENROAD) scripts/check_scan.tcl > $(CHECKS_DIR)/scan.log 2>&1; \
		status=$$?; $(CHECKS_SHOW) $(CHECKS_DIR)/scan.log; \
		tail -1 $(CHECKS_DIR)/scan.log | grep -q '^check_scan: PASS' && [ $$status -eq 0 ]

# cell models in three flavours, made from the kit's at run time
$(CHECKS_DIR)/models/cells.v: scripts/cell_models.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/cell_models.tcl $(CHECKS_PLATFORM)/verilog/stdcell $@

# scan shift through every chain, on the stitched netlist in the simulator
# The chain table comes from the scan check, which may fail on other items while the
# table is still complete; the bench refuses a table without all sixteen chains.
# Shifting drives the memories' inputs at random, so the memory models' collision errors
# are counted and do not end the run; the bench's own verdict decides.
check-shift: $(CHECKS_DIR)/models/cells.v
	@mkdir -p $(CHECKS_DIR)/shift
	@rm -f $(CHECKS_DIR)/scan_chains.txt
	@DEF=$(CHECK_SCAN_DEF) CHAIN_TABLE=$(CHECKS_DIR)/scan_chains.txt PLATFORM_DIR=$(CHECKS_PLATFORM) \
		$(CHECKS_OPENROAD) scripts/check_scan.tcl > $(CHECKS_DIR)/shift/scan.log 2>&1 \
		|| echo "check-shift: the scan check failed; see $(CHECKS_DIR)/shift/scan.log"
	@DEF=$(CHECK_SCAN_DEF) NETLIST=$(CHECKS_DIR)/shift/mrb.v PLATFORM_DIR=$(CHECKS_PLATFORM) \
		$(CHECKS_OPENROAD) scripts/write_netlist.tcl > $(CHECKS_DIR)/shift/netlist.log 2>&1 \
		|| { $(CHECKS_SHOW) $(CHECKS_DIR)/shift/netlist.log; echo "check-shift: FAIL (no netlist)"; exit 1; }
	$(CHECKS_POPPY) -nospecify --error-exit 0 $(CHECKS_DIR)/models/cells.v $(CHECKS_MODELS) $(CHECKS_DIR)/shift/mrb.v \
		tests/shift_tb.sv --top shift_tb +chains=$(CHECKS_DIR)/scan_chains.txt > $(CHECKS_DIR)/shift/sim.log 2>&1; \
		status=$$?; grep -E '^(shift|ERROR|error|Error)' $(CHECKS_DIR)/shift/sim.log | grep -v 'while it is written'; \
		echo "shift: $$(grep -c 'while it is written' $(CHECKS_DIR)/shift/sim.log) read and write collisions flagged by the memory models"; \
		grep -q '^shift: PASS' $(CHECKS_DIR)/shift/sim.log && [ $$status -eq 0 ]

# four-state run of the RTL from unknown: control outputs known after both resets
# The four-state run takes an unknown clock-gate enable as an edge, which can hide a register
# that reset never reaches. Runs from random two-state starts must therefore give the same
# control outputs, cycle by cycle. The clock gate wrapper names the kit's cell, so the kit's
# models come too.
CHECKS_XPROP_SEEDS ?= 1 2 3 4
CHECKS_XPROP_SOURCES = -nospecify $(CHECKS_DIR)/models/cells.v $(CHECKS_MODELS) $(CHECKS_RTL) tests/xprop_tb.sv --top xprop_tb

check-xprop: $(CHECKS_DIR)/models/cells.v
	@mkdir -p $(CHECKS_DIR)/xprop
	$(CHECKS_POPPY) $(CHECKS_XPROP_SOURCES) +trace=$(CHECKS_DIR)/xprop/rtl.trace > $(CHECKS_DIR)/xprop/rtl.log 2>&1; \
		status=$$?; grep -E '^(xprop|ERROR|error|Error)' $(CHECKS_DIR)/xprop/rtl.log; \
		grep -q '^xprop: PASS' $(CHECKS_DIR)/xprop/rtl.log && [ $$status -eq 0 ]
	@status=0; for seed in $(CHECKS_XPROP_SEEDS); do \
		poppy sim --threads 4 --seed $$seed --two-state=random:$$seed --two-state-module mrb $(CHECKS_XPROP_SOURCES) \
			+trace=$(CHECKS_DIR)/xprop/random_$$seed.trace > $(CHECKS_DIR)/xprop/random_$$seed.log 2>&1 \
			|| { echo "xprop: random start $$seed failed to run"; status=1; continue; }; \
		if cmp -s $(CHECKS_DIR)/xprop/rtl.trace $(CHECKS_DIR)/xprop/random_$$seed.trace; then \
			echo "xprop: random start $$seed gives the same control outputs"; \
		else \
			line=$$(cmp $(CHECKS_DIR)/xprop/rtl.trace $(CHECKS_DIR)/xprop/random_$$seed.trace 2>&1 | sed -n 's/.*line \([0-9]*\).*/\1/p'); \
			echo "xprop: random start $$seed differs from the four-state run at line $$line:"; \
			sed -n "$${line}p" $(CHECKS_DIR)/xprop/rtl.trace $(CHECKS_DIR)/xprop/random_$$seed.trace; \
			status=1; \
		fi; \
	done; \
	if [ $$status -ne 0 ]; then echo "xprop: FAIL (a control output depends on the start state)"; exit 1; fi; \
	echo "xprop: PASS ($(words $(CHECKS_XPROP_SEEDS)) random starts agree with the four-state run)"

# the same on the synthesized netlist with the kit's cell models, which must also give the
# RTL's control outputs cycle by cycle
check-xprop-netlist: check-xprop
	@mkdir -p $(CHECKS_DIR)/xprop
	$(CHECKS_POPPY) -nospecify $(CHECKS_DIR)/models/cells.v $(CHECKS_MODELS) $(CHECK_SYNTH_NETLIST) tests/xprop_tb.sv \
		--top xprop_tb +trace=$(CHECKS_DIR)/xprop/netlist.trace > $(CHECKS_DIR)/xprop/netlist.log 2>&1; \
		status=$$?; grep -E '^(xprop|ERROR|error|Error)' $(CHECKS_DIR)/xprop/netlist.log; \
		grep -q '^xprop: PASS' $(CHECKS_DIR)/xprop/netlist.log && [ $$status -eq 0 ]
	@if cmp -s $(CHECKS_DIR)/xprop/rtl.trace $(CHECKS_DIR)/xprop/netlist.trace; then \
		echo "xprop: PASS (the netlist gives the RTL's control outputs after reset)"; \
	else \
		echo "xprop: FAIL (the netlist's control outputs after reset differ from the RTL's)"; \
		cmp $(CHECKS_DIR)/xprop/rtl.trace $(CHECKS_DIR)/xprop/netlist.trace; exit 1; \
	fi

# SLVT share of cells on the final layout, or the placed one before routing
check-slvt:
	@mkdir -p $(CHECKS_DIR)
	@DEF=$(CHECK_LAYOUT_DEF) PLATFORM_DIR=$(CHECKS_PLATFORM) \
		$(CHECKS_OPENROAD) scripts/check_slvt.tcl > $(CHECKS_DIR)/slvt.log 2>&1; \
		status=$$?; $(CHECKS_SHOW) $(CHECKS_DIR)/slvt.log; \
		tail -1 $(CHECKS_DIR)/slvt.log | grep -q '^check_slvt: PASS' && [ $$status -eq 0 ]

# clock insertion delay and skew at the port registers, at the slow and fast corners
check-ports:
	@mkdir -p $(CHECKS_DIR)
	@status=0; for corner in SS FF; do \
		DEF=$(CHECK_PORTS_DEF) SDC=constraints/func.sdc CORNER=$$corner PLATFORM_DIR=$(CHECKS_PLATFORM) \
			$(CHECKS_OPENROAD) scripts/check_port_timing.tcl > $(CHECKS_DIR)/ports_$$corner.log 2>&1 || status=1; \
		$(CHECKS_SHOW) $(CHECKS_DIR)/ports_$$corner.log; \
		tail -1 $(CHECKS_DIR)/ports_$$corner.log | grep -q '^check_port_timing: PASS' || status=1; \
	done; exit $$status
