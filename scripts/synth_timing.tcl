# Synthesized netlist timing at the slow corner

# arguments: netlist, constraints, report folder
set netlist $::env(TIMING_NETLIST)
set sdc_file $::env(TIMING_SDC)
set report_dir $::env(TIMING_REPORTS)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $report_dir
puts "timing: $netlist with $sdc_file"

# libraries
foreach vt {LVT RVT SLVT} {
    foreach lib [list \
        asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib] {
        read_liberty $lib_dir/$lib
    }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# design and constraints
read_verilog $netlist
link_design mrb
read_sdc $sdc_file

# checks
report_checks -format end > /dev/null
check_setup -verbose > $report_dir/check_setup.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/setup.txt
report_checks -path_delay max -format end -group_path_count 1000 -digits 1 > $report_dir/setup_ends.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/hold.txt
report_wns -digits 1 > $report_dir/summary.txt
report_tns -digits 1 >> $report_dir/summary.txt
report_worst_slack -min -digits 1 >> $report_dir/summary.txt
puts "timing: [exec cat $report_dir/summary.txt]"
