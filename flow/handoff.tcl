# Hand-off timing views of one corner

set corner $::env(MRB_CORNER)
set out $::env(MRB_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Read this corner's libraries alone, then the routed layout
# With a second corner loaded the fast model takes the slow clock-to-output delays.
foreach flavour {LVT RVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_${corner}_nldm] $family]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(MRB_ODB)

# Constrain as after the clock tree, without the ports' driving cells
# A driving cell names the slow library and would be counted into every arc of the model,
# and the top level gives its own drivers.
set ::clock_tree_built 1
set source [open $::env(MRB_SDC)]
set lines [split [read $source] "\n"]
close $source
set constraints $out/constraints_$corner.sdc
set copy [open $constraints w]
puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $copy
source $constraints
file delete $constraints

# Extract the wires and time with this corner's own parasitics
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/mrb_$corner.spef
read_spef $out/mrb_$corner.spef

# Write the timing model
write_timing_model -library_name mrb_$corner $out/mrb_$corner.lib
puts "handoff: wrote $out/mrb_$corner.lib and mrb_$corner.spef"
