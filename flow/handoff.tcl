# Hand-off views

set corner $::env(MRB_CORNER)
set out $::env(MRB_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# Read the corner's libraries, then the routed layout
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
# A driving cell would be counted into every arc of the timing model, and the top level
# gives its own drivers.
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

# Extract the wires
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $out/mrb_$corner.spef
write_spef $spef
read_spef $spef
if {$corner eq "SS"} {
  file rename -force $spef $out/mrb.spef
} else {
  file delete $spef
}

# Write the timing model of this corner
write_timing_model -library_name mrb_$corner $out/mrb_$corner.lib
puts "handoff: wrote $out/mrb_$corner.lib"

# Write the corner-free views once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/mrb.lef
  write_verilog $out/mrb.v
  write_sdc -no_timestamp $out/mrb.sdc

  # List the pins by edge, in order along it
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
          [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
        set edge [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        set along [expr {$edge in {west east} ? $y : $x}]
        lappend rows [list $edge $along [$bterm getName] [[$box getTechLayer] getName] \
          [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
        break
      }
      break
    }
  }
  set pins [open $out/mrb_pins.csv w]
  puts $pins "edge,pin,layer,x_um,y_um"
  foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row edge along name layer x y
    puts $pins "$edge,$name,$layer,$x,$y"
  }
  close $pins
  puts "handoff: wrote $out/mrb.lef, mrb.v, mrb.spef, mrb.sdc and mrb_pins.csv"
}
