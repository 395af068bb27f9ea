# Outline of the slice

# Bar the cells that the flow's early setup repair must not choose either
set_dont_use $::env(DONT_USE_CELLS)

# Report the frozen outline's utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts [format "floorplan: outline fixed at %s, core %s" $::env(DIE_AREA) $::env(CORE_AREA)]
puts [format "floorplan: %d cells %.1f um2, %d memories %.1f um2, %.2f%% of the core before taps" \
  $cell_count $cell_area $macro_count $macro_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
