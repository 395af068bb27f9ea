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

# Hang each memory on the nearest register clock net of its own clock
# The memory then sees the latency of the flops around it, so its inputs need only the
# memory's own hold time in delay cells.
set leaves_of [dict create]
foreach entry $::mrb_memory_clocks {
  lassign $entry iterm net
  set source [$net getName]
  if {![dict exists $leaves_of $source]} {
    dict set leaves_of $source [register_clock_nets $net]
  }
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves_of $source] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register clock net below $source for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: %s/%s on %s, driver %.1f um away" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [expr {double($best_distance) / $dbu}]]
}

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
