# Hand-off abstract and pin order

set out $::env(MRB_HANDOFF)
file mkdir $out
read_db $::env(MRB_ODB)

# Find the reserved band, the M7 routing blockage over the core's height
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set band {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq "M7" && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend band [$box xMin] [$box xMax]
  }
}
if {[llength $band] != 2} {
  puts "handoff: expected one M7 blockage over the core's height, found [expr {[llength $band] / 2}]"
  exit 1
}
lassign $band band_left band_right

# Write the abstract, blocking every layer in use over the whole die
write_abstract_lef -bloat_occupied_layers $out/mrb.lef

# Open the band in the M7 obstruction
# The abstract blocks all of M7, although the slice has no M7 shape in the band and the top level
# routes its inter-slice bus there, so the die-sized M7 rectangle is split around the band.
proc um {value} {
  return [string trimright [string trimright [format %.3f [expr {double($value) / $::dbu}]] 0] .]
}
set lef [open $out/mrb.lef]
set lines [split [read $lef] "\n"]
close $lef
set words [lmap line $lines {join [regexp -all -inline {\S+} $line]}]
set obs [lsearch -exact $words OBS]
set m7 [lsearch -exact -start [expr {max($obs, 0)}] $words "LAYER M7 ;"]
set whole "RECT [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"
if {$obs < 0 || $m7 < 0 || [lindex $words $m7+1] ne $whole} {
  puts "handoff: the abstract has no die-sized M7 obstruction to open"
  exit 1
}
set rect [lindex $lines $m7+1]
set indent [string range $rect 0 [expr {[string first RECT $rect] - 1}]]
set lines [lreplace $lines $m7+1 $m7+1 \
  "${indent}RECT  [um [$die xMin]] [um [$die yMin]] [um $band_left] [um [$die yMax]] ;" \
  "${indent}RECT  [um $band_right] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;"]
set lef [open $out/mrb.lef w]
puts -nonewline $lef [join $lines "\n"]
close $lef
puts "handoff: M7 obstruction opened over x [um $band_left] to [um $band_right] um"

# List the signal pins by edge, in order along it
# The supply pins are the M7 straps, which the abstract gives in full.
set rows {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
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
puts "handoff: wrote $out/mrb.lef and mrb_pins.csv with [llength $rows] pins"
