# Memory placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Find the memories by master and bank index
set cell_memories [dict create]
set link_memories [dict create]
set heads_memory ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}} {
    continue
  }
  if {$master eq "fakeregfile_64x64"} {
    set heads_memory $inst
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {bank[^0-9]*([0-7])[^0-9]} $name -> bank]} {
    error "macros: no bank index in [$inst getName]"
  }
  if {$master eq "fakeram_256x128"} {
    dict set cell_memories $bank $inst
  } else {
    dict set link_memories $bank $inst
  }
}
if {[dict size $cell_memories] != 8 || [dict size $link_memories] != 8 || $heads_memory eq ""} {
  error "macros: found [dict size $cell_memories] cell, [dict size $link_memories] link memories and heads '$heads_memory'"
}

set cell_master [[dict get $cell_memories 0] getMaster]
set link_master [[dict get $link_memories 0] getMaster]
set heads_master [$heads_memory getMaster]
set cell_width [expr {double([$cell_master getWidth]) / $dbu}]
set cell_height [expr {double([$cell_master getHeight]) / $dbu}]
set link_width [expr {double([$link_master getWidth]) / $dbu}]
set link_height [expr {double([$link_master getHeight]) / $dbu}]
set heads_width [expr {double([$heads_master getWidth]) / $dbu}]
set heads_height [expr {double([$heads_master getHeight]) / $dbu}]

# Return how far a value lies past a grid of pitch 0.048 um with the given origin
proc past_track {value origin} {
  set offset [expr {fmod($value - $origin, 0.048)}]
  if {$offset < 0} {
    set offset [expr {$offset + 0.048}]
  }
  return [expr {$offset < 1e-6 || 0.048 - $offset < 1e-6 ? 0.0 : $offset}]
}

# Snap a macro so that its signal pins sit on M4 tracks and between M5 tracks
# The pins are 0.288 um apart on one edge. The first signal pin's centre is moved onto the
# M4 track grid (0.012 + k * 0.048 um) in y, and in x toward the channel that its pins face,
# midway between two M5 tracks. The router then reaches each pin on M4 from the channel.
# Where an M5 track ran over the pins, it dropped vias on them whose metal touched the
# memory's supply bars 24 nm inside its edge.
proc on_track {inst x y orient direction} {
  set dbu [[$inst getBlock] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      break
    }
  }
  set offset [past_track $centre_y 0.012]
  if {$offset > 0} {
    set y [expr {$direction eq "down" ? $y - $offset : $y + 0.048 - $offset}]
  }
  set offset [past_track $centre_x 0.036]
  set box [$inst getBBox]
  if {$offset > 0} {
    set west_pins [expr {$centre_x < ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set x [expr {$west_pins ? $x - $offset : $x + 0.048 - $offset}]
  }
  set x [expr {round($x * $dbu) / double($dbu)}]
  set y [expr {round($y * $dbu) / double($dbu)}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macros: %-40s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orient \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# Lay out the bank columns from the west edge
# Each bank is a cell memory mirrored to face east, a channel for the arbiter and registers,
# and the link memory facing back west. Banks abut, because their outer sides carry no pins.
set channel 8.0
set site 0.054
set bank_pitch [expr {$site * ceil(($cell_width + $channel + $link_width) / $site)}]
set strip 10.8
set north_bottom [expr {$core_top - $cell_height}]
set south_bottom [expr {$core_bottom + $strip}]
set south_top [expr {$south_bottom + $cell_height}]
puts [format "macros: bank pitch %.3f um, east strip %.3f um, middle band %.3f um" $bank_pitch \
  [expr {$core_right - $core_left - 4 * $bank_pitch}] [expr {$north_bottom - $south_top}]]

# Place banks 0 to 3 along the north edge
# Read data leaves the cell memory at the bottom of its pin row, so both memories sit with
# their data pins toward the middle band.
for {set bank 0} {$bank < 4} {incr bank} {
  set x [expr {$core_left + $bank * $bank_pitch}]
  on_track [dict get $cell_memories $bank] $x $north_bottom MY down
  on_track [dict get $link_memories $bank] [expr {$x + $bank_pitch - $link_width}] $north_bottom R0 down
}

# Place banks 4 to 7 along the south edge, turned so that their data pins face north
for {set bank 4} {$bank < 8} {incr bank} {
  set x [expr {$core_left + ($bank - 4) * $bank_pitch}]
  on_track [dict get $cell_memories $bank] $x $south_bottom R180 up
  on_track [dict get $link_memories $bank] [expr {$x + $bank_pitch - $link_width}] \
    [expr {$south_top - $link_height}] MX down
}

# Place the heads memory in the middle of the middle band
set heads_x [expr {$site * round((($core_left + $core_right) / 2.0 - $heads_width / 2.0) / $site)}]
set heads_y [expr {($north_bottom + $south_top) / 2.0 - $heads_height / 2.0}]
on_track $heads_memory $heads_x $heads_y R0 up

# Keep the placer out of the channel mouths
# Each soft blockage covers the 4 um of the middle band in front of a channel, where the
# memories' pin wires leave it; buffers may still go there.
for {set bank 0} {$bank < 8} {incr bank} {
  set cell_box [[dict get $cell_memories $bank] getBBox]
  set link_box [[dict get $link_memories $bank] getBBox]
  set left [expr {double([$cell_box xMax]) / $dbu}]
  set right [expr {double([$link_box xMin]) / $dbu}]
  if {$bank < 4} {
    set edge [expr {double([$link_box yMin]) / $dbu}]
    set region [list $left [expr {$edge - 4.0}] $right $edge]
  } else {
    set edge [expr {double([$link_box yMax]) / $dbu}]
    set region [list $left $edge $right [expr {$edge + 4.0}]]
  }
  create_blockage -region $region -soft
}
puts "macros: 8 soft blockages at the channel mouths"

# Keep the placer out of the space beyond each link memory
# The link memory is shorter than the cell memory, which leaves a pocket between the cell
# memories of two banks at the die's edge. Logic placed there sent more nets across the
# pocket's edge than it has tracks, so global routing overflowed.
for {set bank 0} {$bank < 8} {incr bank} {
  set cell_box [[dict get $cell_memories $bank] getBBox]
  set link_box [[dict get $link_memories $bank] getBBox]
  set left [expr {double([$cell_box xMax]) / $dbu}]
  set right [expr {double([$link_box xMax]) / $dbu}]
  if {$bank < 4} {
    set region [list $left [expr {double([$link_box yMax]) / $dbu}] $right [expr {double([$cell_box yMax]) / $dbu}]]
  } else {
    set region [list $left [expr {double([$cell_box yMin]) / $dbu}] $right [expr {double([$link_box yMin]) / $dbu}]]
  }
  create_blockage -region $region -soft
}
puts "macros: 8 soft blockages beyond the link memories"
