# Hand-off constraints of one mode

set mode $::env(MRB_MODE)
set out $::env(MRB_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7

# Read the slow corner, the routed layout and its parasitics
foreach flavour {LVT RVT SLVT} {
  foreach family {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SEQ_%_220123.lib SIMPLE_%_211120.lib.gz} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${flavour}_SS_nldm] $family]
  }
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(MRB_ODB)
read_spef $::env(MRB_SPEF)

# Resolve the mode's constraints as after the clock tree
# The port budgets then name the register clock pin at the mean arrival, so the written file
# needs no helper of the sign-off command.
set ::clock_tree_built 1
source $::env(MRB_SDC)
write_sdc -no_timestamp $out/mrb_$mode.sdc
puts "handoff: wrote $out/mrb_$mode.sdc"
