# Scan chain order by clock leaf

set block [ord::get_db_block]

# Remove the repeaters that drive nothing any more, and their nets
proc sweep_net {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
  }
}

# Read the chains as they were stitched after placement
set chains {}
set handle [open $::env(RESULTS_DIR)/scan_chains.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain} $line]} {
    lappend chains {}
  } else {
    lset chains end [concat [lindex $chains end] [list [$block findInst [string trim $line]]]]
  }
}
close $handle

# Order each chain by the clock nets that its flops hang on
# Flops on one leaf net see almost no skew between them, so a chain that takes each leaf's
# flops in a row needs hold delay only where it passes from one leaf to the next. The leaves
# are visited up the west half of the chain's column and back down the east half, as before.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
set steps 0
foreach members $chains {
  set leaves [dict create]
  foreach flop $members {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set groups {}
  dict for {leaf flops} $leaves {
    set x 0
    set y 0
    foreach flop $flops {
      set box [$flop getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend groups [list $flops [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]]
  }
  set groups [lsort -integer -index 1 $groups]
  set half [expr {([llength $groups] + 1) / 2}]
  set up [lsort -integer -index 2 [lrange $groups 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $groups $half end]]
  set order {}
  foreach group $up {
    foreach flop [lindex $group 0] {
      lappend order $flop
    }
  }
  foreach group $down {
    foreach flop [lindex $group 0] {
      lappend order $flop
    }
  }

  # Restitch from the scan_in buffer to the scan_out buffer
  set first_net [[[$block findInst "scan_in_buffer_$chain"] findITerm Y] getNet]
  set old_nets {}
  foreach flop $members {
    set pin [$flop findITerm SI]
    lappend old_nets [[$pin getNet] getName]
    $pin disconnect
  }
  set net $first_net
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }
  set out_pin [[$block findInst "scan_out_buffer_$chain"] findITerm A]
  lappend old_nets [[$out_pin getNet] getName]
  $out_pin disconnect
  $out_pin connect $net
  foreach name [lsort -unique $old_nets] {
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      sweep_net $old
    }
  }

  puts $report "chain $chain length [llength $order]"
  foreach flop $order {
    puts $report "  [$flop getName]"
  }
  incr steps [expr {[llength $groups] - 1}]
  puts "scan: chain $chain reordered over [llength $groups] clock leaves"
  incr chain
}
close $report
puts "scan: $steps steps between clock leaves in all chains"
