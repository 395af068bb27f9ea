# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15
set leaf_fanout 24

# Return the output pin that drives a net, or the input port
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return [list none ""]
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  set start [$net getName]
  if {[dict exists $::mrb_clock_ports $start]} {
    return [dict get $::mrb_clock_ports $start]
  }
  set port ""
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      set port $driver
      break
    }
    if {$kind eq "none"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  dict set ::mrb_clock_ports $start $port
  return $port
}

# Remove the repeaters and tie cells that drive nothing any more, and their nets
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    lassign [driver_of $net] kind driver
    odb::dbNet_destroy $net
    if {$kind ne "pin"} {
      return
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB|TIE)} [[$inst getMaster] getName]]} {
      return
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
  }
}

# Return the centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a buffer at a place, from one net to another. Its name must differ from every net's,
# because a netlist reader rejects a cell and a wire of one name.
proc add_buffer {name master input output location} {
  set buffer [odb::dbInst_create [$input getBlock] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Return the centre of a port's pin
proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort the scan flops by clock
set ::mrb_clock_ports [dict create]
set core_flops {}
set management_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  if {$port eq "clk"} {
    lappend core_flops [list $inst $x $y]
  } elseif {$port eq "mgmt_clk"} {
    lappend management_flops [list $inst $x $y]
  } else {
    error "scan: [$inst getName] is clocked from '$port'"
  }
}
puts "scan: [llength $core_flops] flops on clk, [llength $management_flops] on mgmt_clk"

# Order one chain up the west half of its column and back down the east half
proc serpentine {flops} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set up [lsort -integer -index 2 [lrange $flops 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $flops $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 0]
  }
  return $order
}

# Cut the clk flops into columns of equal count, west to east, one chain each
set chains {}
set sorted [lsort -integer -index 1 $core_flops]
set count [llength $sorted]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [serpentine [lrange $sorted $first $last]]
}
lappend chains [serpentine $management_flops]

# Stitch each chain from scan_in[k] to scan_out[k]
# Each end gets a buffer beside its pin, so that every switching port has one.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach members $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set first_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  add_buffer "scan_in_buffer_$chain" $buffer_master $in_net $first_net [pin_centre $in_port]

  set net $first_net
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[$flop getName]"]
      [$flop findITerm QN] connect $net
    }
  }

  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    sweep $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  add_buffer "scan_out_buffer_$chain" $buffer_master $net $out_net [pin_centre $out_port]

  puts $report "chain $chain length [llength $members]"
  foreach flop $members {
    puts $report "  [$flop getName]"
  }
  puts "scan: chain $chain, [llength $members] flops"
  incr chain
}
close $report

# Build the scan enable tree
# Every enable that scan_en reaches through repeaters, of scan flops and clock gates, is taken
# off its net and driven from a leaf buffer of at most 24 loads, in chain order. The leaves of
# each chain hang on a buffer of their own, and these on one buffer at the scan_en pin.
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set enables {}
set old_nets {}
set queue [list $enable_net]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend queue [[$inst findITerm Y] getNet]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      lappend enables $iterm
      lappend old_nets [$net getName]
    } else {
      error "scan: scan_en reaches [$inst getName] ($master) pin [[$iterm getMTerm] getName]"
    }
  }
}
foreach pin $enables {
  $pin disconnect
}
foreach name [lsort -unique $old_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $name ne [$enable_net getName]} {
    sweep $net
  }
}

set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set root_master [$db findMaster BUFx12f_ASAP7_75t_L]
set root_net [odb::dbNet_create $block scan_enable_root]
add_buffer scan_enable_root_buffer $root_master $enable_net $root_net [pin_centre $enable_port]

# Group the clock gates by their place, in columns 20 um wide, west to east and south to north
# within a column. Sorted by x alone, a leaf took gates from the whole height of the die, and its
# wire left the gates' test enables at 400 ps of slew.
set column_width [expr {20 * [$block getDbUnitsPerMicron]}]
set gates {}
foreach pin $enables {
  set inst [$pin getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend gates [list $inst [expr {$x / $column_width}] $y]
  }
}
set gates [lsort -integer -index 2 $gates]
set gates [lsort -integer -index 1 $gates]
set groups $chains
lappend groups [lmap entry $gates {lindex $entry 0}]

# Build each group's tree in three levels: a trunk buffer per group, a branch buffer per few
# leaves, and leaf buffers at the flops. One branch over a whole chain left its leaf inputs at
# 450 ps of slew, over the library's limit.
set branch_fanout 8
set leaves 0
set branches 0
set trunks 0
foreach members $groups {
  if {[llength $members] == 0} {
    continue
  }
  set trunk_net [odb::dbNet_create $block "scan_enable_trunk_$trunks"]
  set trunk_x 0
  set trunk_y 0
  set trunk_branches 0
  set chunks {}
  for {set start 0} {$start < [llength $members]} {incr start $leaf_fanout} {
    lappend chunks [lrange $members $start [expr {$start + $leaf_fanout - 1}]]
  }
  for {set first 0} {$first < [llength $chunks]} {incr first $branch_fanout} {
    set branch_net [odb::dbNet_create $block "scan_enable_branch_$branches"]
    set sum_x 0
    set sum_y 0
    set branch_leaves 0
    foreach loads [lrange $chunks $first [expr {$first + $branch_fanout - 1}]] {
      set leaf_net [odb::dbNet_create $block "scan_enable_leaf_$leaves"]
      set x 0
      set y 0
      foreach inst $loads {
        [$inst findITerm SE] connect $leaf_net
        lassign [centre $inst] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
      add_buffer "scan_enable_leaf_buffer_$leaves" $leaf_master $branch_net $leaf_net $location
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
      incr leaves
      incr branch_leaves
    }
    set location [list [expr {$sum_x / $branch_leaves}] [expr {$sum_y / $branch_leaves}]]
    add_buffer "scan_enable_branch_buffer_$branches" $branch_master $trunk_net $branch_net $location
    incr trunk_x [lindex $location 0]
    incr trunk_y [lindex $location 1]
    incr branches
    incr trunk_branches
  }
  add_buffer "scan_enable_trunk_buffer_$trunks" $root_master $root_net $trunk_net \
    [list [expr {$trunk_x / $trunk_branches}] [expr {$trunk_y / $trunk_branches}]]
  incr trunks
}
puts "scan: [llength $enables] scan enables on one root buffer, $trunks trunks, $branches branches and $leaves leaf buffers"
