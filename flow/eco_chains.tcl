# Scan chain tracing

# Return the scan inputs and scan_out ports that a net reaches through repeaters
# Repair puts inverter pairs on some chain steps, so inverters are followed too, and a scan input
# reached through an odd number of them is returned as such.
proc chain_successors {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^(BUF|HB[0-9])} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# Follow every chain from its scan_in port and write its flops in order
# Each line after a chain's head holds a flop and its cell. A chain that forks, stops short of a
# scan_out port or ends on another chain's port stops the run.
proc write_chains {block path} {
  set handle [open $path w]
  set total 0
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    set flops {}
    for {set step 0} {$step < 100000} {incr step} {
      set next [chain_successors $net]
      if {[llength $next] != 1} {
        close $handle
        error "chains: chain $chain forks or stops after [llength $flops] flops ($next)"
      }
      lassign [lindex $next 0] kind item inversions
      if {$inversions % 2} {
        close $handle
        error "chains: chain $chain inverts before $item"
      }
      if {$kind eq "port"} {
        if {$item ne "scan_out\[$chain\]"} {
          close $handle
          error "chains: chain $chain ends on $item"
        }
        break
      }
      lappend flops $item
      set net [[$item findITerm QN] getNet]
    }
    puts $handle "chain $chain length [llength $flops]"
    foreach flop $flops {
      puts $handle "  [$flop getName] [[$flop getMaster] getName]"
    }
    incr total [llength $flops]
  }
  close $handle
  puts "chains: $total scan flops on 16 chains, written to $path"
  return $total
}

# Return an instance name without escapes and without the suffix that synthesis adds
proc plain_name {name} {
  regsub {\$.*$} [string map {\\ {}} $name] {} plain
  return $plain
}

# Return the plain name of the register that a new register follows, or "" if no rule names it
# Each rule pairs a pattern of plain names with the replacement that makes the reference's name.
proc reference_name {name rules} {
  set plain [plain_name $name]
  foreach {pattern replacement} $rules {
    if {[regexp $pattern $plain]} {
      regsub $pattern $plain $replacement reference
      return $reference
    }
  }
  return ""
}

# Return the first cell or port that drives a clock pin, through buffers and inverters
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 100 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "undriven [$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]} {
      return "cell [$inst getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  return "no source"
}
