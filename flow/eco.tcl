# Functional ECO on a routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MRB_ECO_START).odb $::env(MRB_ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(MRB_ECO_REPORT) w]
source [file join [file dirname [info script]] eco_chains.tcl]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc note_slack {stage} {
  note "slack $stage: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
 hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, setup TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
}

# Record the start
set start [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
set start_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set start_pins [$net getName] [lsort $pins]
}
note "start: [dict size $start] cells besides fillers"

# Count the changes against the start
proc count_changes {} {
  set added {}
  set resized {}
  set moved {}
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $::start $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $::start $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend moved $inst
    }
  }
  set removed 0
  foreach name [dict keys $::start] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}

proc note_changes {stage} {
  lassign [count_changes] added removed resized moved
  note "$stage: [llength $added] added, $removed removed, [llength $resized] resized, [llength $moved] moved"
}

# Take on the new netlist
# The hook gives the layout the scan netlist of the changed RTL. Cells that still serve stay,
# with their wires, and the incremental session drops the wires of nets whose pins change.
remove_fillers
global_route -start_incremental -allow_congestion
source $::env(MRB_ECO_NETLIST_HOOK)
note_changes "new netlist"

# Hang each new register on its reference register's clock leaf and scan enable leaf
# The new netlist gives a new register a clock of the same source, which is checked before the
# register moves to the leaf. Both leaves are kept from repair, so each is released for the one
# connection.
lassign [count_changes] added
set plain_names [dict create]
foreach name [dict keys $start] {
  dict lappend plain_names [plain_name $name] $name
}
set new_flops {}
foreach inst $added {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set reference_plain [reference_name $name $::env(MRB_ECO_REFERENCE)]
  if {$reference_plain eq "" || ![dict exists $plain_names $reference_plain]
      || [llength [dict get $plain_names $reference_plain]] != 1} {
    error "eco: the new register $name has no single reference register ($reference_plain)"
  }
  set reference [$block findInst [lindex [dict get $plain_names $reference_plain] 0]]
  set source [clock_source [$inst findITerm CLK]]
  set reference_source [clock_source [$reference findITerm CLK]]
  if {$source ne $reference_source} {
    error "eco: $name is clocked from $source, its reference [$reference getName] from $reference_source"
  }
  foreach pin {CLK SE} {
    set net [[$reference findITerm $pin] getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $kept
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
      note "leaf: [$old getName] left without loads"
    }
  }
  lappend new_flops [list $inst $reference]
  note "register: $name on clock net [[[$inst findITerm CLK] getNet] getName] and scan enable net\
 [[[$inst findITerm SE] getNet] getName] of [$reference getName], clock from $source"
}

# Find the bank channels: between each cell memory and the far edge of its link memory, over
# the height of the cell memory, and 10 um past each end
# ECO b's first layout moved cells out of the channels to the soft blockages at their ends, and
# those mouths then held most of its 2,050 router violations.
# With MRB_ECO_CHANNELS set to link, a channel is only the gap between the two memories over the
# link memory's height and 2 um past each end, and a cell leaves it past its nearer end. ECO b's
# cells join the group registers and the match logic around the upper end of bank 4's gap,
# which the full channel would keep them from, while its router violations lay in the gap.
set channels {}
set clearance [expr {10 * $dbu}]
set die [$block getDieArea]
set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
for {set bank 0} {$bank < 8} {incr bank} {
  set cell_box [[$block findInst "g_bank\\\[$bank\\\].u_bank.u_cell_ram.u_macro"] getBBox]
  set link_box [[$block findInst "g_bank\\\[$bank\\\].u_bank.u_link_ram.u_macro"] getBBox]
  if {$::env(MRB_ECO_CHANNELS) eq "link"} {
    set link_clearance [expr {2 * $dbu}]
    lappend channels [list [$cell_box xMax] [expr {[$link_box yMin] - $link_clearance}] [$link_box xMax] \
      [expr {[$link_box yMax] + $link_clearance}] nearer]
    continue
  }
  set toward_middle [expr {[$cell_box yMin] > $die_middle ? "south" : "north"}]
  lappend channels [list [$cell_box xMax] [expr {[$cell_box yMin] - $clearance}] [$link_box xMax] \
    [expr {[$cell_box yMax] + $clearance}] $toward_middle]
}

proc in_channel {x y} {
  foreach channel $::channels {
    lassign $channel x0 y0 x1 y1 side
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return $channel
    }
  }
  return ""
}

# Place each new cell at the mean place of the cells that it connects to
# The old cells stay where they are, and new ones follow each other over a few rounds. Clock,
# scan and nets of over 40 pins are left out, as they say nothing of the place. A place in a
# bank channel moves past the channel's end toward the middle band.
set new_cells [dict create]
foreach inst $added {
  dict set new_cells [$inst getName] 1
}

# Find the new cells' inputs on repeater trees
# The synthesized netlist names one net for a signal that the layout carries on a tree of
# buffers and inverters, and the update joins a new pin to whichever branch kept that name. For
# ECO a that was a late leaf of the core reset 200 um from the cells it serves (-380 ps). With
# MRB_ECO_TREE_TAPS set to timed, such a pin is left out of the new cell's place and later moves
# to the branch of the same polarity that reaches the cell first.
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)[0-9x]} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc tree_root {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[dict exists $::new_cells [$inst getName]] || ![is_repeater $inst]} {
      break
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "eco: repeater [$inst getName] has no input net"
    }
    if {[regexp {^INV} [[$inst getMaster] getName]]} {
      incr inversions
    }
  }
  return [list $net [expr {$inversions % 2}]]
}

proc tree_branches {root} {
  set branches {}
  set sinks 0
  set queue [list [list $root 0]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net parity
    set queue [lrange $queue 1 end]
    lappend branches [list $net $parity]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![dict exists $::new_cells [$inst getName]] && [is_repeater $inst] && [[$iterm getMTerm] getName] eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue [list $output [expr {$parity ^ [regexp {^INV} [[$inst getMaster] getName]]}]]
        }
      } else {
        incr sinks
      }
    }
  }
  return [list $branches $sinks]
}

set trees [dict create]
set tree_pins {}
set tree_pin_set [dict create]
dict for {name flag} [expr {$::env(MRB_ECO_TREE_TAPS) eq "timed" ? $new_cells : {}}] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    lassign [tree_root $net] root parity
    if {$root eq $net && [llength [$net getITerms]] <= 40} {
      continue
    }
    if {![dict exists $trees [$root getName]]} {
      dict set trees [$root getName] [tree_branches $root]
    }
    lassign [dict get $trees [$root getName]] branches sinks
    if {[llength $branches] < 2 || $sinks <= 40} {
      continue
    }
    lappend tree_pins [list $iterm [$root getName] $parity]
    dict set tree_pin_set "$name/[[$iterm getMTerm] getName]" 1
  }
}
note "trees: [llength $tree_pins] new pins on [dict size $trees] repeater trees"

set neighbours [dict create]
dict for {name flag} $new_cells {
  set inst [$block findInst $name]
  set list {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI} || [llength [$net getITerms]] > 40} {
      continue
    }
    if {[dict exists $tree_pin_set "$name/[[$iterm getMTerm] getName]"]} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend list [$other_inst getName]
      }
    }
  }
  dict set neighbours $name $list
}
# A new register with MRB_ECO_REGISTERS_AT set to reference stands beside its reference alone,
# so that its clock pin is as near the leaf as the reference's. ECO b's copy of LIMIT, placed
# among its 32 loads, had 87 ps of slew at its clock pin.
foreach entry $new_flops {
  lassign $entry flop reference
  if {$::env(MRB_ECO_REGISTERS_AT) eq "reference"} {
    dict set neighbours [$flop getName] [list [$reference getName]]
  } else {
    dict lappend neighbours [$flop getName] [$reference getName] [$reference getName]
  }
}
set places [dict create]
for {set round 0} {$round < 20} {incr round} {
  dict for {name list} $neighbours {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other $list {
      if {[dict exists $new_cells $other]} {
        if {![dict exists $places $other]} {
          continue
        }
        lassign [dict get $places $other] x y
      } else {
        lassign [centre [$block findInst $other]] x y
      }
      incr sum_x $x
      incr sum_y $y
      incr count
    }
    if {$count > 0} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set moved_out 0
set at_reference [dict create]
if {$::env(MRB_ECO_REGISTERS_AT) eq "reference"} {
  foreach entry $new_flops {
    dict set at_reference [[lindex $entry 0] getName] 1
  }
}
dict for {name place} $places {
  lassign $place x y
  if {[dict exists $at_reference $name]} {
    continue
  }
  set channel [in_channel $x $y]
  if {$channel ne ""} {
    lassign $channel x0 y0 x1 y1 side
    if {$side eq "nearer"} {
      set side [expr {$y - $y0 < $y1 - $y ? "south" : "north"}]
    }
    set y [expr {$side eq "south" ? $y0 - $row_height : $y1 + $row_height}]
    dict set places $name [list $x $y]
    incr moved_out
  }
}
note "placed: [dict size $places] new cells at the mean place of their neighbours, $moved_out of them moved out of a bank channel"

# Spread the new cells over bins of 4 um, at most 4 to a bin, nearest bin first
set bin [expr {4 * $dbu}]
set filled [dict create]
foreach name [lsort [dict keys $new_cells]] {
  if {![dict exists $places $name]} {
    error "eco: $name connects to nothing placed"
  }
  lassign [dict get $places $name] x y
  set column [expr {$x / $bin}]
  set row [expr {$y / $bin}]
  set found 0
  for {set ring 0} {$ring < 20 && !$found} {incr ring} {
    for {set dx -$ring} {$dx <= $ring && !$found} {incr dx} {
      for {set dy -$ring} {$dy <= $ring && !$found} {incr dy} {
        if {max(abs($dx), abs($dy)) != $ring} {
          continue
        }
        set bin_x [expr {($column + $dx) * $bin + $bin / 2}]
        set bin_y [expr {($row + $dy) * $bin + $bin / 2}]
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[in_channel $bin_x $bin_y] ne ""} {
          continue
        }
        if {![dict exists $filled $key] || [dict get $filled $key] < 4} {
          dict incr filled $key
          if {$ring > 0} {
            dict set places $name [list $bin_x $bin_y]
          }
          set found 1
        }
      }
    }
  }
}
dict for {name place} $places {
  set inst [$block findInst $name]
  lassign $place x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Legalize with the old cells locked
# Only where the new cells find no room are the old cells around them unlocked, in growing
# windows, so that every move of an old cell is asked for. Registers, clock cells, memories
# and taps stay locked.
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc lock_old {free_cells window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  foreach name $free_cells {
    lassign [centre [$block findInst $name]] x y
    lappend boxes [list [expr {$x - $window * $dbu}] [expr {$y - $window * $dbu}] [expr {$x + $window * $dbu}] [expr {$y + $window * $dbu}]]
  }
  set free_set [dict create]
  foreach name $free_cells {
    dict set free_set $name 1
  }
  set locked 0
  foreach inst [$block getInsts] {
    if {[dict exists $free_set [$inst getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set free 0
    lassign [centre $inst] x y
    if {$window > 0 && ![regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]] && [[$inst getMaster] getType] ne "CORE_WELLTAP"
        && ![on_clock $inst] && [in_channel $x $y] eq ""} {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          set free 1
          break
        }
      }
    }
    if {$free} {
      $inst setPlacementStatus PLACED
    } else {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  return $locked
}

proc unlock_all {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Legalize new cells with the bank channels blocked, then resized old cells where they stand
# A resized old cell in a channel stays there, as it was, so the channels are blocked only while
# the new cells find their places.
proc legalize_cells {stage free_cells blocked} {
  set block [ord::get_db_block]
  set blockages {}
  if {$blocked} {
    foreach channel $::channels {
      lassign $channel x0 y0 x1 y1
      lappend blockages [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    }
  }
  set placed 0
  foreach window {0 3 6 12 24} {
    set locked [lock_old $free_cells $window]
    if {![catch {detailed_placement} message]} {
      set placed 1
      break
    }
    note "$stage: no legal place with window $window um: $message"
  }
  unlock_all
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {!$placed} {
    error "eco: $stage found no legal place"
  }
  note "$stage: [llength $free_cells] cells legal with $locked cells locked, window $window um"
}

proc legalize {stage new_cells resized_cells} {
  if {[llength $new_cells] > 0} {
    legalize_cells "$stage, new cells" $new_cells 1
  }
  if {[llength $resized_cells] > 0} {
    legalize_cells "$stage, resized cells" $resized_cells 0
  }
  set block [ord::get_db_block]
  set inside 0
  foreach name $new_cells {
    lassign [centre [$block findInst $name]] x y
    if {[in_channel $x $y] ne ""} {
      incr inside
    }
  }
  note "$stage: $inside of [llength $new_cells] new cells in a bank channel"
  check_placement -verbose
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize "legalize" [dict keys $new_cells] {}
note_changes "after legalization"

# Move each new pin on a repeater tree to its best branch
# A branch of the pin's polarity is scored by its driver's latest arrival and its distance to
# the new cell, at MRB_ECO_TREE_PS_PER_UM, about what a buffered M4 or M5 wire costs.
if {$::env(MRB_ECO_TREE_TAPS) eq "timed"} {
  set ps_per_um $::env(MRB_ECO_TREE_PS_PER_UM)
  set moved_pins 0
  foreach entry $tree_pins {
    lassign $entry iterm root parity
    set inst [$iterm getInst]
    lassign [centre $inst] x y
    set best ""
    set best_cost 1e30
    foreach branch [lindex [dict get $trees $root] 0] {
      lassign $branch net branch_parity
      if {$branch_parity != $parity} {
        continue
      }
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      set pin [sta::db_to_sta_pin $driver]
      set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      lassign [centre [$driver getInst]] driver_x driver_y
      set distance [expr {double(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
      set cost [expr {$arrival + $ps_per_um * $distance}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    if {$best eq ""} {
      error "eco: no branch of $root for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    set old [$iterm getNet]
    if {$best ne $old} {
      $iterm disconnect
      $iterm connect $best
      incr moved_pins
      note "tree: [$inst getName]/[[$iterm getMTerm] getName] from [$old getName] to [$best getName] of $root,\
 [format %.0f $best_cost] ps"
    }
  }
  note "trees: $moved_pins of [llength $tree_pins] pins moved to another branch"
}

# Route the new nets globally and time them
global_route -end_incremental
estimate_parasitics -global_routing
note_slack "new cells at the global route"

# Repair slew and load, then setup and hold within the budget
# The hook sizes and buffers in steps that it takes back where they pass the budget. No cell is
# moved, rebuilt or cloned by it.
global_route -start_incremental -allow_congestion
repair_design -slew_margin $::env(MRB_ECO_SLEW_MARGIN) -cap_margin $::env(MRB_ECO_SLEW_MARGIN)
note_changes "after slew repair"
source $::env(MRB_ECO_REPAIR_HOOK)
lassign [count_changes] added removed resized moved
set added_names {}
foreach inst $added {
  lappend added_names [$inst getName]
}
set resized_names {}
foreach inst $resized {
  lappend resized_names [$inst getName]
}
legalize "legalize after repair" $added_names $resized_names
note_changes "after repair"

# Drop the wires of every net whose pins changed or moved
set touched 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set pins {}
  set moved_pin 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inst_name [$inst getName]
    lappend pins "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $start $inst_name]} {
      lassign [dict get $start $inst_name] master location orient
      if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
        set moved_pin 1
      }
    }
  }
  if {$moved_pin || ![dict exists $start_pins $name] || [lsort $pins] ne [dict get $start_pins $name]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
note "wires: $touched nets touched"
global_route -end_incremental
estimate_parasitics -global_routing
note_slack "repaired at the global route"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_grt_setup_paths.rpt

# Route in detail, and repair antennas where the new wires break the rule
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $option $::env($variable)
  }
}
proc route_violations {} {
  return [llength [regexp -all -inline -line {^\s*violation type} [exec cat $::env(REPORTS_DIR)/eco_route_drc.rpt]]]
}
detailed_route {*}$route_args
set violations [route_violations]
note "route: $violations violations after detailed routing"
set antennas [check_antennas]
note "antennas: $antennas nets break the rule"
for {set round 0} {$round < 3 && $antennas > 0} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
  set violations [route_violations]
  set antennas [check_antennas]
  note "antennas: $antennas nets after repair round [expr {$round + 1}], $violations router violations"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the routed layout with extracted parasitics
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
note_slack "routed and extracted"
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/eco_hold_paths.rpt

# Record the chains and the changes
set scan_flops [write_chains $block $::env(MRB_ECO_CHAINS)]
note "chains: $scan_flops scan flops, order in [file tail $::env(MRB_ECO_CHAINS)]"
set handle [open $::env(MRB_ECO_CHAINS)]
foreach line [split [read $handle] \n] {
  if {[regexp {^chain} $line]} {
    note $line
  }
}
close $handle
note_changes "final"

# Write the layout
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
close $report
