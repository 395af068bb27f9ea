# Clock tree completion and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Return the nets below a clock net that clock registers, through the tree's buffers
proc register_clock_nets {net} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend found $net
    }
  }
  return $found
}

# Give each memory clock pin a buffer of its own beside the nearest register leaf
# A memory's clock pin loads a leaf as much as fifty flops, so a shared leaf missed the clock
# slew limit at its registers, and one buffer for both pins of a link memory still left 80 ps.
# The new buffer hangs on the same parent net as that leaf's buffer, so the memory keeps the
# latency of the flops around it, and its inputs need only the memory's own hold time in delay
# cells.
set memory_pins [dict create]
foreach entry $::mrb_memory_clocks {
  lassign $entry iterm net
  dict lappend memory_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $entry
}

set leaves_of [dict create]
set db [ord::get_db]
set memory_buffers 0
dict for {name entries} $memory_pins {
  lassign [lindex $entries 0] iterm net
  set source [$net getName]
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [register_clock_nets $net]
  }

  # Find the pins' centre
  set pin_x 0
  set pin_y 0
  foreach entry $entries {
    set pin [[lindex $entry 0] getBBox]
    incr pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    incr pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set pin_x [expr {$pin_x / [llength $entries]}]
  set pin_y [expr {$pin_y / [llength $entries]}]

  # Pick the nearest leaf buffer
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $source] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf buffer below $source for $name"
  }
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]

  # Add the memory's buffer at its clock pins
  incr memory_buffers
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_memory_$memory_buffers"]
  set memory_net [odb::dbNet_create $block "clknet_memory_$memory_buffers"]
  $memory_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $memory_net
  foreach entry $entries {
    [lindex $entry 0] connect $memory_net
  }
  # Place it outside the memory's edge that holds the pins
  set macro [[[lindex $entries 0 0] getInst] getBBox]
  set width [[$buffer getMaster] getWidth]
  set halo [expr {round(1.5 * $dbu)}]
  if {$pin_x - [$macro xMin] < [$macro xMax] - $pin_x} {
    set pin_x [expr {[$macro xMin] - $halo - $width}]
  } else {
    set pin_x [expr {[$macro xMax] + $halo}]
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s beside %s, %.1f um from it" $name [$buffer getName] \
    [$leaf_buffer getName] [expr {double($best_distance) / $dbu}]]
}
# Build the clock gates' scan enable leaves where the tree builder has put the gates
source [file join [file dirname [info script]] scan_enable.tcl]
set gate_net [$block findNet scan_enable_gates]
$gate_net setDoNotTouch 0
set gates {}
foreach iterm [$gate_net getITerms] {
  if {![$iterm isOutputSignal]} {
    if {[[$iterm getMTerm] getName] ne "SE"} {
      error "cts: scan_enable_gates reaches [[$iterm getInst] getName], which is no clock gate"
    }
    lappend gates [$iterm getInst]
    $iterm disconnect
  }
}
set location [enable_tree $block [gate_columns $block $gates] $gate_net scan_enable_gate]
[$block findInst scan_enable_gates_buffer] setLocation {*}$location
$gate_net setDoNotTouch 1
puts "cts: [llength $gates] clock gates' scan enables on $::mrb_enable_leaves leaves"

global_connect
detailed_placement

# Order the scan chains by clock leaf, so that hold repair pads only the steps between leaves
source [file join [file dirname [info script]] scan_order.tcl]

# Time with the built tree and the port budgets that follow it
set ::clock_tree_built 1
source $::env(MRB_SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1

# Repair setup at the slow corner and hold at the fast corner, with the hold margin
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
