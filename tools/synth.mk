# Nampa-MRB synthesis with gatesyn

ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
SYNTH_DIR := build/synth
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/func.sdc
NUM_GROUPS ?=

# Liberty at the slow corner, cells in three flavours and the memories
SYNTH_LIBS := $(foreach vt,LVT RVT SLVT, \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SYNTH_MACRO_LIBS := $(foreach macro,fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64, \
	$(ASAP7_DIR)/lib/NLDM/$(macro).lib)

SYNTH_INPUTS := $(SYNTH_SOURCES) $(SYNTH_SDC) /opt/signoff/sdc.tcl tools/synth.tcl \
	$(SYNTH_LIBS) $(SYNTH_MACRO_LIBS) $(wildcard $(ASAP7_DIR)/lef/*.lef) $(ASAP7_DIR)/setRC.tcl

.PHONY: synth synth-timing synth-inputs-check

synth: $(SYNTH_DIR)/mrb.v

# Renew the checksum stamp only when an input's content changes, so that dates alone start nothing.
$(SYNTH_DIR)/inputs.sha256: synth-inputs-check
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "NUM_GROUPS=$(NUM_GROUPS)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "synth: inputs changed"; fi

synth-inputs-check: ;

# Synthesize the whole design at full size, with the stages that guide the equivalence check.
$(SYNTH_DIR)/mrb.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/run.json
	NUM_GROUPS=$(NUM_GROUPS) gatesyn --run-record $(SYNTH_DIR)/run.json \
		tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_SOURCES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	gatesyn counts --lib "$(SYNTH_LIBS)" --macro-lib "$(SYNTH_MACRO_LIBS)" --top mrb \
		-o $(SYNTH_DIR)/counts.txt $@
	awk -f tools/cell_summary.awk $(SYNTH_DIR)/counts.txt | tee $(SYNTH_DIR)/summary.txt

# Time the netlist in OpenSTA at the slow corner, in both modes.
synth-timing: $(SYNTH_DIR)/mrb.v
	for mode in func shift; do \
		TIMING_NETLIST=$(SYNTH_DIR)/mrb.v TIMING_SDC=constraints/$$mode.sdc TIMING_REPORTS=$(SYNTH_DIR)/timing/$$mode \
		sta -no_init -exit scripts/synth_timing.tcl > $(SYNTH_DIR)/timing_$$mode.log 2>&1 || exit 1; \
		grep "^timing:" -A2 $(SYNTH_DIR)/timing_$$mode.log; \
	done
