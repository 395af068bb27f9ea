# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 15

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

source [file join [file dirname [info script]] scan_enable.tcl]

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

set root_master [$db findMaster BUFx12f_ASAP7_75t_L]
set root_net [odb::dbNet_create $block scan_enable_root]

# Build each chain's tree in three levels: a trunk buffer per chain, a branch buffer per few
# leaves, and leaf buffers at the flops. One branch over a whole chain left its leaf inputs at
# 450 ps of slew, over the library's limit.
set trunks 0
foreach members $chains {
  set trunk_net [odb::dbNet_create $block "scan_enable_trunk_$trunks"]
  set location [enable_tree $block $members $trunk_net scan_enable]
  add_enable_buffer "scan_enable_trunk_${trunks}_buffer" $root_master $root_net $trunk_net $location
  incr trunks
}

# Hang the clock gates on one untouchable net for now
# The clock tree builder moves each gate to its registers, up to 190 um away, so the gates'
# leaves are built after the tree (flow/cts_repair.tcl). Until then the net is left out of
# repair, and the case analysis on scan_en keeps it out of timing.
set gate_net [odb::dbNet_create $block scan_enable_gates]
set gates {}
foreach pin $enables {
  set inst [$pin getInst]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    $pin connect $gate_net
    lappend gates $inst
  }
}
set gate_x 0
set gate_y 0
foreach inst $gates {
  lassign [centre $inst] x y
  incr gate_x $x
  incr gate_y $y
}
set location [list [expr {$gate_x / [llength $gates]}] [expr {$gate_y / [llength $gates]}]]
add_enable_buffer scan_enable_gates_buffer $root_master $root_net $gate_net $location

# Drive the trunks from the scan_en pin, last, since a kept net takes no new loads
add_enable_buffer scan_enable_root_buffer $root_master $enable_net $root_net [pin_centre $enable_port]
puts "scan: [llength $enables] scan enables on one root buffer, $trunks chain trunks with $::mrb_enable_branches branches and $::mrb_enable_leaves leaves, and [llength $gates] clock gates"
