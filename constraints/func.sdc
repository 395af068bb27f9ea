# Nampa-MRB functional mode

# Set ::clock_tree_built to 1 before sourcing this file again after clock tree synthesis.
if {![info exists ::clock_tree_built]} {
    set ::clock_tree_built 0
}

# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# management clock
create_clock -name mgmt_clk -period 5000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 150 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 150 [get_clocks mgmt_clk]

# clock tree
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold the scan controls at their functional values, because the tester drives them only in the shift mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port groups
set ingress_inputs [get_ports -filter "direction == input" in_*]
set ingress_outputs [get_ports -filter "direction == output" in_*]
set credit_inputs [get_ports eg*_credit]
set egress_outputs [get_ports -filter "direction == output" eg*]
set register_inputs [get_ports -filter "direction == input" reg_*]
set register_outputs [get_ports -filter "direction == output" reg_*]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set management_scan_input [get_ports {scan_in[15]}]
set management_scan_output [get_ports {scan_out[15]}]
set control_inputs [get_ports {clk mgmt_clk rst_n mgmt_rst_n scan_en test_mode}]

# drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $ingress_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $credit_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $register_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $core_scan_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $management_scan_input
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $control_inputs

# loads
set_load 4 $ingress_outputs
set_load 10 $egress_outputs
set_load 5 $register_outputs
set_load 5 $core_scan_outputs
set_load 5 $management_scan_output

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

# ingress cell bus
set_input_delay {*}$core -max 330 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 330 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# credit return
set_input_delay {*}$core -max 420 $credit_inputs
set_input_delay {*}$core -min 0 $credit_inputs

# egress cell buses
set_output_delay {*}$core -max 450 $egress_outputs
set_output_delay {*}$core -min 0 $egress_outputs

# register port
set_input_delay {*}$management -max 2250 $register_inputs
set_input_delay {*}$management -min 0 $register_inputs
set_output_delay {*}$management -max 2250 $register_outputs
set_output_delay {*}$management -min 0 $register_outputs

# Time the scan pins as ordinary ports, because stitched chains end on functional flops.
set_input_delay {*}$core -max 330 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 330 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$management -max 2000 $management_scan_input
set_input_delay {*}$management -min 0 $management_scan_input
set_output_delay {*}$management -max 2000 $management_scan_output
set_output_delay {*}$management -min 0 $management_scan_output

# Bound the crossings between the two clocks to one core period, so that every bit of a held word
# arrives well inside the two cycles that its qualifying synchronizer takes. Hold has no meaning
# between asynchronous clocks.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]

# Give each reset a zero input delay, only so that every input has one. The bound below decides.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$management 0 [get_ports mgmt_rst_n]

# Bound each asynchronous reset to one period of its own clock, so that assertion reaches every
# synchronizer in time for the three-edge entry into reset. Its release is resynchronized, so hold
# is not checked.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]
