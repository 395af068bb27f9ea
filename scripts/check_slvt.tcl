# SLVT share of cells
set check_name check_slvt
source [file join [file dirname [info script]] check_lib.tcl]

set limit_pct 32.0
set def_file [input_file DEF]
puts "Reading $def_file"
set block [read_layout $def_file]

# Count the cells by flavour
# Fill, decap and tap cells have no function and are left out, which gives the larger share.
set counts [dict create R 0 L 0 SL 0]
set physical 0
set macros 0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavour
}
if {[llength $unknown] > 0} {
  cannot_run "cells of no known flavour: [lrange [lsort -unique $unknown] 0 9]"
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$total == 0} {
  cannot_run "the layout holds no standard cell"
}
info_line cells "$total logic cells: [dict get $counts L] LVT, [dict get $counts R] RVT, [dict get $counts SL] SLVT; $physical fill, decap and tap cells and $macros macros left out"

set share [expr {100.0 * [dict get $counts SL] / $total}]
judge {$share <= $limit_pct} slvt_share [format "%.2f%% SLVT (limit %.0f%%)" $share $limit_pct]

finish
