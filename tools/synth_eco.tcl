# Nampa-MRB synthesis with gatesyn, for the ECO revisions

# arguments: output folder, constraints, sources
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
puts "synth: writing to $out_dir"

# threads
set_thread_count 4

# Read the slow corner with LVT first, since the first library sets the units and LVT gives the
# flops. The memories' views come last.
foreach vt {LVT RVT SLVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

# wires
read_lef [list $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeregfile_128x64.lef \
    $platform/lef/fakeregfile_64x64.lef]
flow_source $platform/setRC.tcl

# Bar the platform's thin cells, the scan flops and clock gates, which later steps place, and
# DFFHQx4 and DFFLQx4, which have no scan twin.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Keep every flop and latch in LVT, the flavour of the clock tree.
foreach flavour {R SL} {
    lappend barred DFF*_ASAP7_75t_$flavour DHL*_ASAP7_75t_$flavour DLL*_ASAP7_75t_$flavour
}
set_dont_use $barred

# Keep registers by their RTL names and polarity, so that equivalence and the RTL check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# sources
set parameters {}
if {[info exists env(NUM_GROUPS)] && $env(NUM_GROUPS) ne ""} {
    set parameters [list -parameter NUM_GROUPS=$env(NUM_GROUPS)]
    puts "synth: NUM_GROUPS = $env(NUM_GROUPS)"
}
read_rtl -top mrb {*}$parameters $rtl_files

# constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Count the port budgets from the registers' clock edge, as the constraints do through
# at_mean_arrival once the tree is built. Otherwise every output loses the estimated tree depth.
set_clock_latency 0 [all_clocks]

# Keep the instantiated clock gates, also any that the logic leaves always enabled.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *.u_cell]
puts "synth: [llength $clock_gates] clock gates kept"
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Build the operators as an earlier run did, where its choices are given, so that an ECO
# netlist keeps revision A's structure wherever the text did not change.
file mkdir $out_dir
set like {}
if {[info exists env(MRB_SYNTH_LIKE)] && $env(MRB_SYNTH_LIKE) ne ""} {
    set like [list -like $env(MRB_SYNTH_LIKE)]
    puts "synth: operators built like $env(MRB_SYNTH_LIKE)"
}
synthesize -stages $out_dir/stages {*}$like

# netlist and records
write_netlist $out_dir/mrb.v
write_register_record $out_dir/registers.tsv
report_choices > $out_dir/choices.txt

# reports
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_check_types > $out_dir/design_rules.txt
report_self_check > $out_dir/self_check.txt
puts "synth: done"
