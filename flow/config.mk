# Nampa-MRB layout settings

MRB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
MRB_FLOW := $(MRB_ROOT)/flow

# design
export PLATFORM = asap7
export DESIGN_NAME = mrb
export DESIGN_NICKNAME = mrb
export SYNTH_NETLIST_FILES ?= $(MRB_ROOT)/build/synth/mrb.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(MRB_ROOT)/constraints/func.sdc

# The hooks source the constraints again after the clock tree, when SDC_FILE is no longer set.
export MRB_SDC_FILE = $(SDC_FILE)

# Cells in the three flavours that synthesis mixes, LVT first for the flops and the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# memories
MRB_MACROS = fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MRB_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MRB_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Time setup at SS and hold at FF in every step. The memories have one typical view, used at both.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Bar the platform's thin cells, scan flops and clock gates, flops without a scan twin, and
# flops or latches in any flavour but LVT. The platform sets this list with a plain assignment,
# which override keeps from replacing it.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* \
	DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL \
	DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL

# floorplan
# The outline was sized at RTL freeze, from synthesis 3's cells and the memories at 56%
# utilization and 1.5 times taller than wide, and stays fixed for every later netlist.
export PRE_FLOORPLAN_TCL = $(MRB_FLOW)/floorplan.tcl
export DIE_AREA = 0 0 170.640 255.960
export CORE_AREA = 1.080 1.080 169.560 254.880
export POST_FLOORPLAN_TCL = $(MRB_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MRB_FLOW)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(MRB_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MRB_FLOW)/pdn_band.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# place
# The placer holds every region near 60% and fills the east strips by itself. Egress engines
# fenced into the strips sent 2,400 nets across the strip edges and overflowed global routing.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MRB_FLOW)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(MRB_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(MRB_FLOW)/place_repair.tcl

# clock tree
export PRE_CTS_TCL = $(MRB_FLOW)/cts.tcl
export POST_CTS_TCL = $(MRB_FLOW)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# route
export POST_GLOBAL_ROUTE_TCL = $(MRB_FLOW)/grt_repair.tcl
export SKIP_REPORT_METRICS = 1
