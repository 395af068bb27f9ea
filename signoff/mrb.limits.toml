# Nampa-MRB slice, level mrb: the specification's limits and goals
kind = "block"
kit = "asap7"

# ceiling: twice the specification's 88,000 placed instances, since synthesis settings alone move the count by half
cells = 176000

[limits]
ir_drop_pct = 2.5

# M1 to M7; a third of the M7 tracks is kept free for the top level's inter-slice bus
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# memory power assumed by the specification
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# core clock, 1.2 GHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# management clock, asynchronous to the core clock
[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.15, 0.15]

# scan shift at 100 MHz on both clock ports
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.15, 0.15]

# ingress cell bus from the abutting lookup block
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# credit return from the MACs across the die
[[timing.port]]
name = "eg*_credit"
modes = ["func"]
input_ns = [0.0, 0.420]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# egress cell buses to the MACs across the die
[[timing.port]]
name = "eg*"
modes = ["func"]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port on the management clock
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# clocks, resets and scan
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# sustained workload: one cell per cycle in, one cell per port every four cycles out
[[goal]]
figure = "bench_ingress_cells_per_kcycle"
min = 1000

[[goal]]
figure = "bench_egress_cells_per_kcycle"
min = 250

# outline fixed at RTL freeze: 1.5 times taller than wide at 56% utilization of the frozen
# synthesis, a die of 170.64 um by 255.96 um
[[goal]]
figure = "die_area_um2"
min = 43676
max = 43678
