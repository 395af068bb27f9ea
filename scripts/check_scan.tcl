# Scan chain check
set check_name check_scan
source [file join [file dirname [info script]] check_lib.tcl]

set def_file [input_file DEF]
puts "Reading $def_file"
set block [read_layout $def_file]

set chain_count 16
set mgmt_chain 15

# Synchronizer flops go by the register names of the synchronizer wrappers, after the last
# hierarchy separator and without a bit index or a suffix of synthesis; the first stages are
# those that sample the foreign signal.
proc sync_role {inst} {
  set leaf [lindex [split [string map {\\ {}} [$inst getName]] "./"] end]
  regsub {\$.*$} $leaf {} leaf
  regsub {(\[[0-9]+\])+$} $leaf {} leaf
  switch -- $leaf {
    stage1 -
    meta {
      return first
    }
    stage2 -
    synced_n {
      return later
    }
  }
  return ""
}

proc leaf_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

proc is_scan_flop {master} {
  return [regexp {^SDF} [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_clock_gate {master} {
  return [regexp {^ICG} [$master getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_iterm {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return ""
  }
  return $iterm
}

# Find the driver of a net: an input port or an output pin
proc net_driver {net} {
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

# Trace a pin back through repeaters and clock gates to its source port
# Returns the port name (or a description of what stopped the trace), the number of
# inversions and the number of repeaters passed.
proc trace_back {iterm through_gates} {
  set inversions 0
  set repeaters 0
  for {set step 0} {$step < 200} {incr step} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return [list "unconnected" $inversions $repeaters]
    }
    lassign [net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $inversions $repeaters]
    }
    if {$kind eq "none"} {
      return [list "undriven net [$net getName]" $inversions $repeaters]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_repeater $master]} {
      incr repeaters
      if {[is_inverter $master]} {
        incr inversions
      }
      set iterm [input_iterm $inst A]
    } elseif {$through_gates && [is_clock_gate $master]} {
      set iterm [input_iterm $inst CLK]
    } else {
      return [list "[$master getName] [leaf_name $inst]" $inversions $repeaters]
    }
    if {$iterm eq ""} {
      return [list "[$master getName] without input" $inversions $repeaters]
    }
  }
  return [list "a loop" $inversions $repeaters]
}

# Find the scan elements that a net reaches through repeaters
# Returns a list of {kind name inversions}: kind is flop (with the instance) or port.
proc scan_loads {net} {
  set found {}
  set queue [list [list $net 0]]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "scan_out*" [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[is_repeater $master]} {
        set out [output_iterm $inst]
        if {$out ne "" && [$out getNet] ne "NULL"} {
          lappend queue [list [$out getNet] [expr {$inversions + [is_inverter $master]}]]
        }
      }
    }
  }
  return $found
}

# Sort the flops
set flops {}
set scan_flops {}
set latches 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_flop $master]} {
    lappend flops $inst
    if {[is_scan_flop $master]} {
      lappend scan_flops $inst
    }
  } elseif {[regexp {^(DHL|DLL)} [$master getName]]} {
    incr latches
  }
}
if {[llength $flops] == 0} {
  cannot_run "the layout holds no flop"
}
info_line flops "[llength $flops] flops, [llength $scan_flops] scan flops, $latches latches"

# Find the clock of each flop
puts "Tracing clocks"
set clock_of [dict create]
set clock_counts [dict create]
foreach inst $flops {
  set clock_pin [input_iterm $inst CLK]
  if {$clock_pin eq ""} {
    set source "no clock pin"
  } else {
    set source [lindex [trace_back $clock_pin 1] 0]
  }
  dict set clock_of [$inst getName] $source
  dict incr clock_counts $source
}
set clock_summary {}
dict for {source count} $clock_counts {
  lappend clock_summary "$count on $source"
}
info_line clocks [join $clock_summary {, }]

# Follow each chain from its scan input to its scan output
puts "Tracing chains"
set on_chain [dict create]
set chain_table {}
set chains_complete 0
set chain_faults {}
set domain_faults {}
set first_stage_faults {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] is missing"
    continue
  }
  set net [$port getNet]
  set inversions 0
  set length 0
  set end ""
  set members {}
  while {1} {
    if {$net eq "NULL" || $net eq ""} {
      set end "an unconnected pin"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads on net [$net getName]"
      break
    }
    lassign [lindex $loads 0] kind target step
    incr inversions $step
    if {$kind eq "port"} {
      set end $target
      break
    }
    set name [$target getName]
    if {[dict exists $on_chain $name]} {
      set end "a loop at $name"
      break
    }
    dict set on_chain $name $chain
    lappend members $target
    incr length
    # The kit's scan flop has only an inverting output.
    incr inversions
    set net [[output_iterm $target] getNet]
  }
  if {$end ne "scan_out\[$chain\]" || $length == 0} {
    lappend chain_faults "chain $chain ends at $end after $length flops"
    continue
  }
  incr chains_complete
  lappend lengths $length
  lappend chain_table [list $chain $length [expr {$inversions % 2}]]

  # Check the clock of each member
  set want [expr {$chain == $mgmt_chain ? "mgmt_clk" : "clk"}]
  set wrong 0
  foreach inst $members {
    if {[dict get $clock_of [$inst getName]] ne $want} {
      incr wrong
    }
  }
  if {$wrong > 0} {
    lappend domain_faults "chain $chain has $wrong flops not on $want"
  }

  # Check that no synchronizer first stage feeds the chain
  foreach inst $members {
    if {[sync_role $inst] eq "first"} {
      set position [expr {$inst eq [lindex $members end] ? "ends" : "passes"}]
      lappend first_stage_faults "chain $chain $position on [leaf_name $inst]"
    }
  }
}
set length_text [expr {[llength $lengths] ? "lengths [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]" : "no lengths"}]
judge {$chains_complete == $chain_count && [llength $chain_faults] == 0} chains \
  "$chains_complete of $chain_count chains run from scan_in\[k\] to scan_out\[k\], $length_text [join $chain_faults {; }]"
set partial [expr {$chains_complete < $chain_count ? "only $chains_complete chains traced; " : ""}]
judge {$chains_complete == $chain_count && [llength $domain_faults] == 0} chain_clocks \
  "${partial}chain $mgmt_chain only mgmt_clk flops, chains 0 to [expr {$mgmt_chain - 1}] only clk flops [join $domain_faults {; }]"
judge {$chains_complete == $chain_count && [llength $first_stage_faults] == 0} first_stages \
  "${partial}no chain passes or ends on a synchronizer's first stage [join $first_stage_faults {; }]"

# Check that every flop but the synchronizers' is on a chain
set off_chain {}
set sync_total 0
set sync_on_chain 0
foreach inst $flops {
  set name [$inst getName]
  if {[sync_role $inst] ne ""} {
    incr sync_total
    if {[dict exists $on_chain $name]} {
      incr sync_on_chain
    }
    continue
  }
  if {![dict exists $on_chain $name]} {
    lappend off_chain "[leaf_name $inst] ([[$inst getMaster] getName])"
  }
}
judge {[llength $off_chain] == 0 && [dict size $on_chain] > 0} coverage \
  "[dict size $on_chain] flops on chains; $sync_total synchronizer flops ($sync_on_chain on chains); [llength $off_chain] other flops off every chain [lrange $off_chain 0 4]"

# Check the scan enable tree
puts "Tracing scan enables"
set enable_faults {}
set depth_max 0
set direct 0
set enable_pins 0
foreach inst $scan_flops {
  set pin [input_iterm $inst SE]
  lassign [trace_back $pin 0] source inversions repeaters
  incr enable_pins
  if {$source ne "scan_en" || $inversions % 2 != 0} {
    lappend enable_faults "[leaf_name $inst] SE from $source ($inversions inversions)"
  } elseif {$repeaters == 0} {
    incr direct
  }
  set depth_max [expr {max($depth_max, $repeaters)}]
}
set port [$block findBTerm scan_en]
set fanout_max 0
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  set fanout_max [llength [[$port getNet] getITerms]]
}
judge {$enable_pins > 0 && [llength $enable_faults] == 0 && $direct == 0} scan_enable \
  "[expr {$enable_pins - [llength $enable_faults]}] of $enable_pins scan flop enables reach scan_en through at most $depth_max repeaters, $direct without a buffer; the port drives $fanout_max pins [lrange $enable_faults 0 4]"

# Check the test enables of the clock gates
set gate_faults {}
set gates 0
foreach inst [$block getInsts] {
  if {![is_clock_gate [$inst getMaster]]} {
    continue
  }
  incr gates
  lassign [trace_back [input_iterm $inst SE] 0] source inversions repeaters
  if {$source ne "scan_en" || $inversions % 2 != 0} {
    lappend gate_faults "[leaf_name $inst] SE from $source"
  }
}
judge {[llength $gate_faults] == 0} clock_gate_enables "$gates clock gates, [llength $gate_faults] whose test enable is not scan_en [lrange $gate_faults 0 4]"

# Write the chain table for the shift simulation
if {[info exists env(CHAIN_TABLE)] && $env(CHAIN_TABLE) ne ""} {
  set handle [open $env(CHAIN_TABLE) w]
  foreach entry $chain_table {
    puts $handle [join $entry " "]
  }
  close $handle
  puts "Wrote $env(CHAIN_TABLE): chain, length, output inversion"
}

finish
