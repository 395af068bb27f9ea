# Nampa-MRB equivalence of a netlist to the RTL with eqcheck

EQCHECK_NETLIST ?= $(SYNTH_DIR)/mrb.v
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_DIR ?= $(shell mkdir -p build && realpath build)/synth/eqcheck
EQCHECK_WALL_S ?= 3600

.PHONY: eqcheck

eqcheck: $(EQCHECK_DIR)/pass

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder
# with copies of its inputs one folder below.
$(EQCHECK_DIR)/pass: $(EQCHECK_NETLIST) $(SYNTH_DIR)/inputs.sha256 tools/equiv.mk
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in

# Write the RTL as the reference, without the scan outputs that scan insertion drives.
	gatesyn ref --top mrb --lib "$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS)" --remove-port scan_out \
		$(if $(NUM_GROUPS),-G NUM_GROUPS=$(NUM_GROUPS)) \
		--findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(SYNTH_SOURCES) \
		> $(EQCHECK_DIR)/ref.log 2>&1 || { tail -20 $(EQCHECK_DIR)/ref.log; exit 1; }

# Copy the netlist with scan_out turned into an inner wire, and the stages of its synthesis.
	python3 -c 'import re, sys; text = open(sys.argv[1]).read(); end = text.index(");"); \
		head, count = re.subn(r",\s*scan_out\b", "", text[:end]); \
		body, found = re.subn(r"\boutput (\[15:0\] )?scan_out;", r"wire \1scan_out;", text[end:]); \
		assert count == 1 and found == 1, "scan_out not found once in the port list and declarations"; \
		open(sys.argv[2], "w").write(head + body)' $(EQCHECK_NETLIST) $(EQCHECK_DIR)/in/net.v
	cp -r $(EQCHECK_STAGES) $(EQCHECK_DIR)/in/stages

# Let an x of the RTL match any value only where the reference's findings show one.
	if grep -qE "^(x|undriven|full_case|parallel_case) " $(EQCHECK_DIR)/in/ref.found; then \
		echo "eqcheck: the reference holds x, undriven or case findings, so golden_x is dont_care"; \
		echo dont_care > $(EQCHECK_DIR)/golden_x; \
	else \
		echo free > $(EQCHECK_DIR)/golden_x; \
	fi

# job
	{ \
		echo "input_paths:"; \
		echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
		echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
		echo "verilog_design1_top: 'mrb'"; \
		echo "verilog_design2_top: 'mrb'"; \
		echo "liberty_files: [$(shell echo $(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) | sed 's/ /, /g')]"; \
		echo "mode: replace"; \
		echo "golden_x: $$(cat $(EQCHECK_DIR)/golden_x)"; \
		echo "coarse_cells: true"; \
		echo "clock: ['clk', 'mgmt_clk']"; \
		echo "reset: {rst_n: 0, mgmt_rst_n: 0}"; \
		echo "reset_cycles: 8"; \
		echo "control_rule: off"; \
		echo "constants: {scan_en: 0}"; \
		echo "hints: ['in/stages']"; \
		echo "report_json: report.json"; \
		echo "threads: 8"; \
		echo "budget_wall_s: $(EQCHECK_WALL_S)"; \
	} > $(EQCHECK_DIR)/job.yaml

# Prove it. Only exit 0 passes: 1 is a difference, 2 no answer, 3 and over a refusal.
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
		status=$$?; tail -5 eqcheck.log; echo "eqcheck: exit $$status"; test $$status -eq 0
	touch $@

# Prove the routed netlist equal to the RTL, in a folder of its own.
.PHONY: equiv-routed
equiv-routed: pnr-finish
	$(MAKE) eqcheck EQCHECK_NETLIST=$(PNR_DIR)/final.v EQCHECK_DIR=$(shell mkdir -p build && realpath build)/eqfinal
