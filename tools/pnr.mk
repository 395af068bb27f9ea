# Nampa-MRB place and route with laypnr

PNR_DIR := build/pnr
PNR_WORK := $(abspath $(PNR_DIR))/orfs
PNR_RESULTS := $(PNR_WORK)/results/asap7/mrb/base
PNR_LOGS := $(PNR_WORK)/logs/asap7/mrb/base
PNR_REPORTS := $(abspath $(PNR_DIR))/reports
PNR_NETLIST ?= build/synth/mrb.v
PNR_CORES ?= 8
PNR_TOOL := /usr/local/bin/laypnr
PNR_PICTURE_STAGE ?= place

# The flow's steps run one at a time, also under make -j, since a stage names several in order.
PNR_FLOW = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(PNR_WORK) \
	OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(PNR_CORES) \
	SYNTH_NETLIST_FILES=$(abspath $(PNR_NETLIST))

# inputs by stage, besides the settings
PNR_SETTINGS := flow/config.mk tools/pnr.mk
PNR_INPUTS_synth := $(PNR_NETLIST) constraints/func.sdc /opt/signoff/sdc.tcl
PNR_INPUTS_floorplan := $(PNR_DIR)/synth.odb flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl \
	flow/pdn.tcl flow/pdn_band.tcl
PNR_INPUTS_place := $(PNR_DIR)/floorplan.odb flow/pins.tcl flow/scan_stitch.tcl flow/scan_enable.tcl \
	flow/place_repair.tcl
PNR_INPUTS_cts := $(PNR_DIR)/place.odb flow/cts.tcl flow/cts_repair.tcl flow/scan_order.tcl flow/scan_enable.tcl
PNR_INPUTS_grt := $(PNR_DIR)/cts.odb flow/grt_repair.tcl
PNR_INPUTS_route := $(PNR_DIR)/grt.odb
PNR_INPUTS_finish := $(PNR_DIR)/route.odb

# Each stage runs the flow's own steps with laypnr in place of openroad and saves its database
# under build/pnr/.
.PHONY: pnr pnr-synth pnr-floorplan pnr-place pnr-cts pnr-grt pnr-route pnr-finish pnr-picture pnr-force

pnr: pnr-finish
pnr-synth: $(PNR_DIR)/synth.odb
pnr-floorplan: $(PNR_DIR)/floorplan.def
pnr-place: $(PNR_DIR)/place.def $(PNR_REPORTS)/place.log
pnr-cts: $(PNR_DIR)/cts.def
pnr-grt: $(PNR_DIR)/grt.odb
pnr-route: $(PNR_DIR)/route.odb
pnr-finish: $(PNR_DIR)/final.def

# Renew a stage's checksum stamp only when the content of an input changes
.SECONDEXPANSION:
$(PNR_DIR)/%.inputs: $$(PNR_INPUTS_$$*) $(PNR_SETTINGS) pnr-force
	@mkdir -p $(@D)
	@md5sum $(PNR_SETTINGS) $(PNR_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "pnr: $* inputs changed"; fi

# Run flow steps with their output in a log, and show its end if they fail
define pnr_steps
	@echo "pnr: $(1) $(2)"
	@$(PNR_FLOW) $(2) > $(PNR_DIR)/$(1).log 2>&1 || { tail -40 $(PNR_DIR)/$(1).log; exit 1; }
endef

# Write a stage's database as DEF, which sign-off and openroad read
define pnr_def
	MRB_ODB=$(abspath $(PNR_DIR)/$(1).odb) MRB_DEF=$(abspath $(PNR_DIR)/$(1).def) \
		$(PNR_TOOL) -threads $(PNR_CORES) -exit flow/export_def.tcl > $(PNR_DIR)/$(1).def.log 2>&1
endef

$(PNR_DIR)/synth.odb: $(PNR_DIR)/synth.inputs
	mkdir -p $(PNR_RESULTS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(PNR_RESULTS)/1_2_yosys.sdc
	$(call pnr_steps,synth,do-1_synth)
	cp $(PNR_RESULTS)/1_synth.odb $@

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(call pnr_steps,floorplan,do-floorplan)
	cp $(PNR_RESULTS)/2_floorplan.odb $@

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.inputs
	$(call pnr_steps,place,do-place)
	cp $(PNR_RESULTS)/3_place.odb $@
	cp $(PNR_RESULTS)/scan_chains.txt $(PNR_DIR)/scan_chains.txt

$(PNR_REPORTS)/place.log: $(PNR_DIR)/place.odb
	mkdir -p $(PNR_REPORTS)
	MRB_REPORTS=$(PNR_REPORTS) $(PNR_FLOW) run RUN_SCRIPT=$(abspath flow/place_report.tcl) \
		> $@.new 2>&1 || { tail -40 $@.new; exit 1; }
	mv $@.new $@

$(PNR_DIR)/cts.odb: $(PNR_DIR)/cts.inputs
	$(call pnr_steps,cts,do-cts)
	cp $(PNR_RESULTS)/4_cts.odb $@
	cp $(PNR_RESULTS)/scan_chains.txt $(PNR_DIR)/scan_chains.txt

$(PNR_DIR)/grt.odb: $(PNR_DIR)/grt.inputs
	$(call pnr_steps,grt,do-5_1_grt)
	cp $(PNR_RESULTS)/5_1_grt.odb $@

$(PNR_DIR)/route.odb: $(PNR_DIR)/route.inputs
	$(call pnr_steps,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	cp $(PNR_RESULTS)/5_route.odb $@

$(PNR_DIR)/final.odb: $(PNR_DIR)/finish.inputs
	$(call pnr_steps,finish,do-finish do-gds)
	cp $(PNR_RESULTS)/6_final.odb $@
	cp $(PNR_RESULTS)/6_final.gds $(PNR_DIR)/final.gds
	cp $(PNR_RESULTS)/6_final.v $(PNR_DIR)/final.v

$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb flow/export_def.tcl
	$(call pnr_def,$*)

# Draw the routed layout by unit with KLayout's Python, and the placement density in openroad
# The drawing script needs a Python with the klayout module.
PYTHON_EXE ?= python3
PICTURE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef \
	fakeregfile_128x64.lef fakeregfile_64x64.lef)
pnr-picture: $(PNR_DIR)/final.def $(PNR_DIR)/$(PNR_PICTURE_STAGE).def
	$(PYTHON_EXE) scripts/draw_layout.py --def $(PNR_DIR)/final.def $(addprefix --lef ,$(PICTURE_LEFS)) \
		--output doc/layout.png
	QT_QPA_PLATFORM=offscreen MRB_DEF=$(abspath $(PNR_DIR)/$(PNR_PICTURE_STAGE).def) \
		MRB_IMAGE=$(abspath runs/layout_density.png) \
		openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 \
		|| { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# Hand-off views of a routed revision, written by laypnr from its database. Each timing corner
# and each mode has a session of its own, since a second corner loaded would give the fast
# model the slow clock-to-output delays. REVISION=revb reads the ECO flow's layout.
REVISION ?= reva
HANDOFF_DIR = build/handoff/$(REVISION)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_DEF = build/$(REVISION)/mrb_final.def
HANDOFF_GDS = build/$(REVISION)/mrb_final.gds
HANDOFF_ODB_reva = $(PNR_DIR)/final.odb
HANDOFF_ODB_revb = $(REVB_RESULTS)/6_final.odb
HANDOFF_NETLIST_reva = $(PNR_DIR)/final.v
HANDOFF_NETLIST_revb = $(REVB_DIR)/mrb_final.v
HANDOFF_PROOF_reva = build/eqfinal
HANDOFF_PROOF_revb = build/revb/eqcheck
HANDOFF_PROOF = $(HANDOFF_PROOF_$(REVISION))
HANDOFF_LAYOUT_reva = variant
HANDOFF_LAYOUT_revb = revb
HANDOFF_ODB = $(HANDOFF_ODB_$(REVISION))
HANDOFF_NETLIST = $(HANDOFF_NETLIST_$(REVISION))
HANDOFF_SESSION = $(PNR_TOOL) -threads $(PNR_CORES) -exit

.PHONY: handoff handoff-views handoff-reference

# Build the revision's layout, then its views
handoff: $(HANDOFF_LAYOUT_$(REVISION))
	$(MAKE) --no-print-directory handoff-views REVISION=$(REVISION)

# Run one hand-off session with its output in a log, and show its end if it fails
HANDOFF_RUN = run() { echo "handoff: $(REVISION) $$1"; log=$(HANDOFF_DIR)/log/$$2.log; script=$$3; shift 3; \
	env "$$@" $(HANDOFF_SESSION) $$script > $$log 2>&1 || { tail -20 $$log; exit 1; }; }

# Write the views from the routed layout as it stands
handoff-views:
	@test -n "$(HANDOFF_ODB)" || { echo "handoff: no layout is known for revision $(REVISION)"; exit 1; }
	@for file in $(HANDOFF_ODB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_NETLIST); do \
		test -s $$file || { echo "handoff: $$file is missing, so revision $(REVISION) is not routed yet"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/log
	@$(HANDOFF_RUN); for corner in $(HANDOFF_CORNERS); do \
		run "timing model and parasitics at $$corner" $$corner flow/handoff.tcl MRB_CORNER=$$corner \
			MRB_HANDOFF=$(abspath $(HANDOFF_DIR)) MRB_ODB=$(abspath $(HANDOFF_ODB)) MRB_SDC=$(abspath constraints/func.sdc); \
	done
	@$(HANDOFF_RUN); run "abstract and pin order" views flow/handoff_views.tcl \
		MRB_HANDOFF=$(abspath $(HANDOFF_DIR)) MRB_ODB=$(abspath $(HANDOFF_ODB))
	@$(HANDOFF_RUN); for mode in $(HANDOFF_MODES); do \
		run "constraints of mode $$mode" $$mode flow/handoff_sdc.tcl MRB_MODE=$$mode \
			MRB_HANDOFF=$(abspath $(HANDOFF_DIR)) MRB_ODB=$(abspath $(HANDOFF_ODB)) \
			MRB_SPEF=$(abspath $(HANDOFF_DIR))/mrb_SS.spef MRB_SDC=$(abspath constraints)/$$mode.sdc; \
	done
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/mrb.gds
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/mrb.v
	@ls -l $(HANDOFF_DIR)

# The layout's own port timing at each corner, for the hand-off check
handoff-reference:
	@test -n "$(HANDOFF_ODB)" || { echo "handoff: no layout is known for revision $(REVISION)"; exit 1; }
	mkdir -p $(HANDOFF_DIR)/log $(HANDOFF_DIR)/check
	@$(HANDOFF_RUN); for corner in $(HANDOFF_CORNERS); do \
		run "port timing of the layout at $$corner" reference_$$corner flow/handoff_timing.tcl \
			MRB_CORNER=$$corner MRB_ODB=$(abspath $(HANDOFF_ODB)) MRB_SDC=$(abspath constraints/func.sdc) \
			MRB_ARCS=$(abspath $(HANDOFF_DIR))/check/reference_$$corner.txt; \
	done
