# Nampa-MRB scan shift mode

# Set ::clock_tree_built to 1 before sourcing this file again after clock tree synthesis.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core clock, shifting
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# management clock, shifting
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 150 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 150 [get_clocks mgmt_clk]

# clock tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan enable and test mode on, because the tester drives both high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port groups
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set management_scan_input [get_ports {scan_in[15]}]
set management_scan_output [get_ports {scan_out[15]}]
set functional_inputs [get_ports -filter "direction == input" {in_* eg* reg_*}]
set functional_outputs [get_ports -filter "direction == output" {in_* eg* reg_*}]

# Drive and load every port as the specification asks for in this mode, which is one driver and
# one load for all. The egress buses keep their heavier functional load.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports -filter "direction == output" eg*]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the memories by 10% each way, because their Liberty views are typical only.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Count port budgets from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set management [at_mean_arrival mgmt_clk]

# scan chains 0 to 14 on the core clock
set_input_delay {*}$core -max 3000 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# scan chain 15 on the management clock
set_input_delay {*}$management -max 3000 $management_scan_input
set_input_delay {*}$management -min 0 $management_scan_input
set_output_delay {*}$management -max 3000 $management_scan_output
set_output_delay {*}$management -min 0 $management_scan_output

# Bound the crossings between the two clocks to one shift period. No chain changes clock, and the
# tester runs the two clocks without a fixed phase, so hold is not checked between them.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# Bound the functional ports to one shift period instead of giving them budgets. The tester neither
# drives nor reads them while the chains shift, and their budgets hold in the functional mode.
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
set_max_delay 10000 -ignore_clock_latency -to $functional_outputs
set_false_path -hold -to $functional_outputs

# Bound each reset to one shift period. Test mode passes it straight to the synchronous resets,
# and the tester holds it still while the chains shift, so hold is not checked.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]
