# Functional ECO on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MRB_ECO_START).odb $::env(MRB_ECO_START).sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(MRB_ECO_REPORT) w]

proc note {text} {
  puts "eco: $text"
  puts $::report $text
  flush $::report
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Record the start
remove_fillers
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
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
note "start: [dict size $start] cells"
global_route -start_incremental -allow_congestion

# Apply the patch
source $::env(MRB_ECO_PATCH)
set new_cells [dict create]
foreach inst $::eco_cells {
  dict set new_cells [$inst getName] 1
}

# Remove the cells left without loads
# A load that is not itself removed means the patch and the layout disagree, so the run stops.
set dead [dict create]
foreach name $::eco_dead_cells {
  dict set dead $name 1
}
set dead_nets {}
foreach name $::eco_dead_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    lappend dead_nets [$net getName]
    if {![$iterm isOutputSignal]} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      error "eco: $name drives a port"
    }
    foreach load [$net getITerms] {
      if {![$load isOutputSignal] && ![dict exists $dead [[$load getInst] getName]]} {
        error "eco: $name still drives [[$load getInst] getName]"
      }
    }
  }
}
foreach name $::eco_dead_cells {
  odb::dbInst_destroy [$block findInst $name]
}
foreach name [lsort -unique [concat $dead_nets $::eco_old_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
note "removed: [llength $::eco_dead_cells] cells without loads"

# Make the new registers scan flops on their reference register's clock leaf
# The kit's scan flop has only QN, so a register with Q gets an inverter, as in the scan swap.
set new_flops {}
foreach entry $::eco_new_flops {
  lassign $entry flop reference_name
  set name [$flop getName]
  set reference [$block findInst $reference_name]
  if {$reference eq "NULL"} {
    error "eco: no reference register $reference_name for $name"
  }
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFF([HL])(QN|Q)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge output drive flavour]} {
    error "eco: $name is a $master_name, which has no scan twin"
  }
  set data [[$flop findITerm D] getNet]
  set out [[$flop findITerm $output] getNet]
  odb::dbInst_destroy $flop
  dict unset new_cells $name

  set flop [odb::dbInst_create $block [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavour"] $name]
  dict set new_cells $name 1
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect [[$reference findITerm CLK] getNet]
  # Join the reference's scan enable leaf, which the layout keeps from repair
  set enable_net [[$reference findITerm SE] getNet]
  set kept [$enable_net isDoNotTouch]
  $enable_net setDoNotTouch 0
  [$flop findITerm SE] connect $enable_net
  $enable_net setDoNotTouch $kept
  if {$output eq "QN"} {
    [$flop findITerm QN] connect $out
  } else {
    set inner [odb::dbNet_create $block "${name}_qn"]
    [$flop findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block [$db findMaster "INVx3_ASAP7_75t_$flavour"] "${name}_q"]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect $out
    dict set new_cells [$inverter getName] 1
  }
  lappend new_flops [list $flop $reference]
  note "register: $name on the clock net [[[$reference findITerm CLK] getNet] getName] of $reference_name"
}

# Place new cells near what they connect to
# Each new cell goes to the mean place of the cells on its nets, the old ones fixed, over a few
# rounds. Clock, scan and nets of over 40 pins are left out, as they say nothing of the place.
set places [dict create]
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
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst} {
        lappend list [$other_inst getName]
      }
    }
  }
  dict set neighbours $name $list
}
foreach entry $new_flops {
  lassign $entry flop reference
  dict lappend neighbours [$flop getName] [$reference getName] [$reference getName]
}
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
# Spread the new cells over bins of 4 um, at most 8 to a bin, nearest bin first
# The mean places of a long copied cone fall on one spot, and a few hundred cells there left
# more nets than tracks for the router.
set bin [expr {4 * $dbu}]
set bin_limit 8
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
        set key "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {![dict exists $filled $key] || [dict get $filled $key] < $bin_limit} {
          dict incr filled $key
          if {$ring > 0} {
            dict set places $name [list [expr {($column + $dx) * $bin + $bin / 2}] [expr {($row + $dy) * $bin + $bin / 2}]]
          }
          set found 1
        }
      }
    }
  }
}
foreach name [dict keys $new_cells] {
  set inst [$block findInst $name]
  lassign [dict get $places $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
note "placed: [dict size $new_cells] new cells at the mean place of their neighbours"

# Stitch each new register after the nearest scan flop on its clock leaf
proc scan_successor {net} {
  set queue [list $net]
  set found {}
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $iterm
      } elseif {[string match scan_out_buffer_* [$inst getName]]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

foreach entry $new_flops {
  lassign $entry flop reference
  lassign [centre $flop] x y
  set best ""
  foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $flop || [dict exists $new_cells [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop on the clock leaf of [$flop getName]"
  }
  set successors [scan_successor [[$best findITerm QN] getNet]]
  if {[llength $successors] != 1} {
    error "eco: [$best getName] has [llength $successors] scan successors"
  }
  set next_pin [lindex $successors 0]
  set link [$next_pin getNet]
  $next_pin disconnect
  $next_pin connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] connect $link
  note "scan: [$flop getName] after [$best getName], before [[$next_pin getInst] getName]"
}

# Legalize with the old cells locked
# Only where the new cells find no room are the old cells around them unlocked, in growing
# windows, so that every move of an old cell is asked for.
proc on_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc lock_old {new_cells window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes {}
  dict for {name flag} $new_cells {
    lassign [centre [$block findInst $name]] x y
    lappend boxes [list [expr {$x - $window * $dbu}] [expr {$y - $window * $dbu}] [expr {$x + $window * $dbu}] [expr {$y + $window * $dbu}]]
  }
  set locked 0
  foreach inst [$block getInsts] {
    if {[dict exists $new_cells [$inst getName]] || [$inst getPlacementStatus] ni {PLACED LOCKED}} {
      continue
    }
    set free 0
    if {$window > 0 && ![regexp {^(SDF|DFF|ICG|fake)} [[$inst getMaster] getName]] && [[$inst getMaster] getType] ne "CORE_WELLTAP"
        && ![on_clock $inst]} {
      lassign [centre $inst] x y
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

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set placed 0
foreach window {0 3 6 12 24} {
  set locked [lock_old $new_cells $window]
  note "legalize: $locked old cells locked, window $window um"
  if {![catch {detailed_placement} message]} {
    set placed 1
    break
  }
  note "legalize: failed with window $window um: $message"
}
unlock_all
if {!$placed} {
  error "eco: the new cells found no legal place"
}
check_placement -verbose

# Count moves of old cells
proc count_changes {start} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start $name]} {
      incr added
      continue
    }
    lassign [dict get $start $name] master location orient
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  set removed 0
  dict for {name entry} $start {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  return [list $added $removed $resized $moved]
}
lassign [count_changes $start] added removed resized moved
note "after legalization: $added added, $removed removed, $resized resized, $moved moved"

# Route the new nets globally and time them
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/eco_hold_paths.rpt
if {[info exists ::env(MRB_ECO_STOP)]} {
  write_verilog $::env(RESULTS_DIR)/eco_patched.v -remove_cells [find_physical_only_masters]
  exit
}

# Repair setup and hold where the patch broke them
# Every old cell is held untouched, so that the repair sizes and buffers only the patch and
# its nets, and the counts of resized and moved cells stay those of legalization.
global_route -start_incremental -allow_congestion
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_cell_moves -skip_gate_cloning -skip_vt_swap -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_cell_moves -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}
set new_cells [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $start [$inst getName]]} {
    dict set new_cells [$inst getName] 1
  }
}
set placed 0
foreach window {0 3 6 12 24} {
  lock_old $new_cells $window
  if {![catch {detailed_placement} message]} {
    set placed 1
    break
  }
  note "legalize after repair: failed with window $window um: $message"
}
unlock_all
if {!$placed} {
  error "eco: the repair cells found no legal place"
}
check_placement -verbose

# Destroy the wires of every net whose pins changed or moved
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

# Report timing at the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
lassign [count_changes $start] added removed resized moved
note "after repair: $added added, $removed removed, $resized resized, $moved moved"

# Route in detail
# A second call goes on from the first one's wires where violations are left.
proc route_violations {} {
  return [llength [regexp -all -inline -line {^\s*violation type} [exec cat $::env(REPORTS_DIR)/eco_route_drc.rpt]]]
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
set violations [route_violations]
note "route: $violations violations after detailed routing"
if {$violations > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  set violations [route_violations]
  note "route: $violations violations after a second detailed routing"
}

# Fill and connect supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Time the routed layout with extracted parasitics
# Extraction refuses a layout with shorts, so the route's own estimate stands in then.
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  note "slack: no extraction ($message), timed on the global routes"
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
catch {note "slack: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"}

# Write the layout
lassign [count_changes $start] added removed resized moved
note "final: $added added, $removed removed, $resized resized, $moved moved"
write_db $::env(RESULTS_DIR)/6_final.odb
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_final.sdc
close $report
