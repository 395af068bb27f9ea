# Port timing of the routed block at one corner

set corner $::env(MRB_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7

# arcs to report, one port of each interface and its clock
set inputs {
  in_valid clk
  {in_data[0]} clk
  eg0_credit clk
  eg7_credit clk
  reg_req mgmt_clk
  {reg_addr[0]} mgmt_clk
  {reg_wdata[0]} mgmt_clk
}
set outputs {
  in_ready clk
  eg0_valid clk
  {eg7_data[127]} clk
  reg_ack mgmt_clk
  {reg_rdata[0]} mgmt_clk
  reg_error mgmt_clk
}

# Read this corner's libraries alone, then the routed layout
foreach flavour {LVT RVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_${corner}_nldm] $family]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(MRB_ODB)

# Constrain as the timing views are written, without the ports' driving cells
set ::clock_tree_built 1
set source [open $::env(MRB_SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints [file rootname $::env(MRB_ARCS)]_$corner.sdc
set copy [open $constraints w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy
source $constraints
file delete $constraints

# Launch and capture at the clock pin's own edge, with no uncertainty and no outside load
# A timing model's arcs count from the block's clock pin and leave uncertainty to the top level.
# Loads change before extraction, since a later set_load is timed wrongly.
foreach clock {clk mgmt_clk} {
  set_clock_uncertainty 0 [get_clocks $clock]
}
foreach {port clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $port]
  set_load 0 [get_ports $port]
}

# Extract the wires afresh
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Report one figure of a path
proc figure {pattern args} {
  with_output_to_variable text [list report_checks {*}$args -format full -digits 4 -group_path_count 1]
  if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+$pattern" $text -> value]} {
    puts "handoff_timing: no $pattern in the report of $args"
    exit 1
  }
  return $value
}

# Write setup and hold of each input and both delays of each output
set table [open $::env(MRB_ARCS) w]
puts $table "# port clock kind edge ps"
foreach {port clock} $inputs {
  set period [get_property [get_clocks $clock] period]
  foreach edge {rise fall} {
    set setup [expr {$period - [figure slack -${edge}_from [get_ports $port] -path_delay max]}]
    set hold [expr {-[figure slack -${edge}_from [get_ports $port] -path_delay min]}]
    puts $table [format "%s %s setup %s %.4f" $port $clock $edge $setup]
    puts $table [format "%s %s hold %s %.4f" $port $clock $edge $hold]
  }
}
foreach {port clock} $outputs {
  foreach edge {rise fall} {
    set late [figure "data arrival time" -${edge}_to [get_ports $port] -path_delay max]
    set early [figure "data arrival time" -${edge}_to [get_ports $port] -path_delay min]
    puts $table [format "%s %s late %s %.4f" $port $clock $edge $late]
    puts $table [format "%s %s early %s %.4f" $port $clock $edge $early]
  }
}
close $table
puts "handoff_timing: wrote $::env(MRB_ARCS)"
