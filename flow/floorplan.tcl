# Outline of the slice

# Bar the cells that the flow's early setup repair must not choose either
set_dont_use $::env(DONT_USE_CELLS)

# Keep an outline that the settings already fix.
if {[env_var_exists_and_non_empty DIE_AREA]} {
  puts "floorplan: outline fixed at $::env(DIE_AREA), core $::env(CORE_AREA)"
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cells and the memories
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
puts [format "floorplan: %d cells %.1f um2, %d memories %.1f um2" $cell_count $cell_area $macro_count $macro_area]

# Size the core at the target utilization, taps included
# The taps stand 50 um apart in each row, staggered by 25 um from row to row, with an endcap
# at each end of a row; the memories add about three endcaps to each row of the bank bands.
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set band_rows [expr {2 * 84.0 / $row_height}]
set utilization [expr {$::env(MRB_UTILIZATION) / 100.0}]
set aspect $::env(MRB_ASPECT_RATIO)
set tap_count 0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $utilization}]
  set core_width [expr {sqrt($core_area / $aspect)}]
  set core_height [expr {$aspect * $core_width}]
  set rows [expr {$core_height / $row_height}]
  set tap_count [expr {round($rows * ($core_width / 50.0 + 2) + $band_rows * 3)}]
}

# Snap the die to the placement and track grids
# The width is a multiple of 0.432 um (site and M5 pitch), the height of two rows, and the
# core stands four rows inside the die on every side.
set margin [expr {4 * $row_height}]
set die_width [expr {0.432 * round(($core_width + 2 * $margin) / 0.432)}]
set die_height [expr {2 * $row_height * round($aspect * $die_width / (2 * $row_height))}]
set core_right [expr {$die_width - $margin}]
set core_top [expr {$die_height - $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_right $core_top]

set core_area [expr {($core_right - $margin) * ($core_top - $margin)}]
puts [format "floorplan: die %.3f x %.3f um (height/width %.4f), core %.3f x %.3f um" \
  $die_width $die_height [expr {$die_height / $die_width}] [expr {$core_right - $margin}] [expr {$core_top - $margin}]]
puts [format "floorplan: about %d taps, utilization %.2f%% with them, %.2f%% without" $tap_count \
  [expr {100 * ($cell_area + $macro_area + $tap_count * $tap_area) / $core_area}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
