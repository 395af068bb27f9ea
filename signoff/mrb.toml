# Nampa-MRB slice, level mrb
include = ["signoff/mrb.limits.toml", "signoff/feed_points.toml", "signoff/$variant.toml"]
name = "mrb-$variant"
patience = 3

[vars]
variant = "reva"

[files]
synth = "build/$variant/mrb_synth.v"
def = "build/$variant/mrb_final.def"
gds = "build/$variant/mrb_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories, with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# scan, added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "outside pins, asserted asynchronously and released through the reset synchronizers"

# scan pins, which the specification leaves to the shift mode's constraints
[[timing.port]]
name = "scan_in[15]"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[15]"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.33]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 3.0]

# the project's own checks, each shown to fail on a damaged input
[[fault]]
name = "cell_memory_mirrored_back"
build = "tclsh tests/faults/flip_cell_memory.tcl build/pnr/place.def build/pnr/final.def"
command = "make check-floorplan"
says = "FAIL  orientation"
needs = ["build/pnr/place.def", "build/pnr/final.def", "build/synth/mrb.v"]

[[fault]]
name = "scan_input_cut"
build = "tclsh tests/faults/cut_scan_input.tcl build/pnr/place.def build/pnr/final.def"
command = "make check-scan"
says = "FAIL  chains"
needs = ["build/pnr/place.def", "build/pnr/final.def", "build/synth/mrb.v"]

[[fault]]
name = "scan_enable_floating"
build = "tclsh tests/faults/float_scan_enable.tcl build/pnr/place.def build/pnr/final.def"
command = "make check-shift"
says = "shift: FAIL"
needs = ["build/pnr/place.def", "build/pnr/final.def", "build/synth/mrb.v"]

[[fault]]
name = "config_enable_without_reset"
patch = "tests/faults/enable_without_reset.patch"
command = "make check-xprop"
says = "xprop: FAIL"

[[fault]]
name = "output_gate_without_reset"
patch = "tests/faults/output_gate_without_reset.patch"
command = "make check-xprop"
says = "depends on the start state"

[[fault]]
name = "all_cells_slvt"
build = "tclsh tests/faults/slvt_everywhere.tcl build/pnr/place.def build/pnr/final.def"
command = "make check-slvt"
says = "FAIL  slvt_share"
needs = ["build/pnr/place.def", "build/pnr/final.def", "build/synth/mrb.v"]

[[fault]]
name = "clock_tree_dropped"
build = "tclsh tests/faults/drop_clock_tree.tcl build/pnr/place.def build/pnr/cts.def build/pnr/final.def"
command = "make check-ports"
says = "FAIL  tree_clk"
needs = ["build/pnr/place.def", "build/pnr/cts.def", "build/pnr/final.def"]

# register port crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request_level"]
reason = "four-phase request level, synchronized into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_access.acknowledge_level"]
reason = "four-phase acknowledge level, synchronized into the management clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata"]
reason = "request fields held from the launch until the acknowledge, captured after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_access.response_rdata", "u_regs.u_access.response_error"]
reason = "answer held from before the acknowledge level rises until the next request, captured after the synchronized acknowledge"

# scan shift mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "mgmt_rst_n"]
reason = "test_mode takes each reset straight from its pin while the tester shifts"

# register port bits that no register field uses
[[allow]]
what = "unread_input"
names = ["reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register field lies above bit 8, in revision A or B, so the register port holds only bits 8 to 0 of the write data"
