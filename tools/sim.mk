# Testbench runs in Verilator and in Poppy

# Every run of the design description's bench, with the first clock's period added last,
# as sign-off runs it, plus the checks that tb/mrb_bounds.sv binds inside the slice. Sign-off's
# bench may not reach inside, so only these runs carry them, and a run whose log lacks their
# summary fails. A run also fails when SIM_WATCH_SUMMARY is set and no line of its log matches
# it. SIM_EXTRA_RUN adds one run that the design description does not list. Verilator runs two-state; Poppy runs four-state, with the kit's
# cell models for the clock gate that the RTL instantiates.

SIM_DIR ?= build/bench
SIM_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SIM_THREADS ?= 4
SIM_BOUNDS ?= tb/mrb_bounds.sv tb/mrb_arbiter_watch.sv
SIM_WATCH_SUMMARY ?=
SIM_EXTRA_RUN ?=
SIM_DESIGN_FILE ?= design.json
SIM_DESIGN := python3 -c 'import json, sys; d = json.load(open("$(SIM_DESIGN_FILE)")); print(eval(sys.argv[1]))'
SIM_TOP := $(shell $(SIM_DESIGN) 'd["bench"]["top"]')
SIM_SOURCES := $(shell $(SIM_DESIGN) '" ".join(d["files"] + d["bench"]["files"])') $(SIM_BOUNDS)
SIM_PERIOD_NS := $(shell $(SIM_DESIGN) 'd["clocks"][0]["period_ns"]')
SIM_VERILATOR := $(SIM_DIR)/verilator/V$(SIM_TOP)

# Run each plusargs entry of the bench with COMMAND, judge its log, and print its time.
define sim_runs
	@mkdir -p $(SIM_DIR)/$(1)
	@{ $(SIM_DESIGN) '"\n".join(d["bench"]["plusargs"])'; [ -z "$(SIM_EXTRA_RUN)" ] || echo "$(SIM_EXTRA_RUN)"; } | { \
	  failed=0; total=0; \
	  while read -r args; do \
	    name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	    log=$(SIM_DIR)/$(1)/$$name.log; \
	    start=$$(date +%s%N); \
	    $(2) $$args +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	    status=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	    total=$$((total + ms)); \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    if [ $$status -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|MISMATCH|%Error' $$log \
	      && { [ -z "$(SIM_BOUNDS)" ] || grep -qE 'bound checks: [1-9]' $$log; } \
	      && { [ -z "$(SIM_WATCH_SUMMARY)" ] || grep -qE '$(SIM_WATCH_SUMMARY)' $$log; }; then \
	      result=PASS; \
	    else \
	      result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    printf '%-28s %s %6d ms  %s\n' "$$name" $$result $$ms "$$(grep -h '^FIGURE' $$log | grep -v cycles | tr '\n' ' ')"; \
	  done; \
	  echo "$(1): $$failed failed, $$total ms in all"; \
	  [ $$failed -eq 0 ]; }
endef

.PHONY: sim-verilator sim-poppy

$(SIM_DIR)/cells.v: scripts/cell_models.tcl
	@mkdir -p $(dir $@)
	tclsh scripts/cell_models.tcl $(SIM_PLATFORM)/verilog/stdcell $@

# Compile the model with -O2 instead of Verilator's default -Os. Its runs take about a quarter
# less time, which keeps each revision's list under 40 seconds, and the build takes longer.
$(SIM_VERILATOR): $(SIM_DIR)/cells.v $(SIM_SOURCES) $(SIM_DESIGN_FILE)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(SIM_THREADS) --top-module $(SIM_TOP) --timescale 1ns/1ps -CFLAGS -O2 \
		-Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique --Mdir $(SIM_DIR)/verilator \
		$(SIM_DIR)/cells.v $(SIM_SOURCES) > $(SIM_DIR)/verilator.log 2>&1 || { tail -20 $(SIM_DIR)/verilator.log; exit 1; }

# every run in Verilator
sim-verilator: $(SIM_VERILATOR)
	$(call sim_runs,verilator,$(SIM_VERILATOR))

# every run in Poppy, four-state
sim-poppy: $(SIM_DIR)/cells.v
	$(call sim_runs,poppy,poppy sim --threads $(SIM_THREADS) --seed 1 --timescale 1ns/1ps --cache $(SIM_DIR)/poppy-cache -nospecify $(SIM_DIR)/cells.v $(SIM_SOURCES) --top $(SIM_TOP))
