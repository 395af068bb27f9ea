# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# The synchronizer stages stay plain flops: stage1 and stage2 of each mrb_sync, and meta and
# synced_n of each mrb_reset_sync, which sample a foreign clock or the asynchronous reset.
# Synthesis names a register by its RTL name with a suffix for its kind of flop.
set sync_pattern {[./](stage1|stage2|meta|synced_n)(\[[0-9]+\])*(\$\w+)?$}

# Swap every other flop for its scan twin
# The kit's scan flop has only QN. A flop with Q gets an inverter behind QN, so that every
# load keeps its polarity; a flop with QN keeps its output net.
set swapped 0
set inverted 0
set kept {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $sync_pattern [string map {\\ {}} $name]]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFF([HL])(QN|Q)x([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge output drive flavour]} {
    lappend others "$name ($master_name)"
    continue
  }
  set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavour"]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set out [[$inst findITerm $output] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  if {$data ne "NULL"} {
    [$flop findITerm D] connect $data
  }
  [$flop findITerm SE] connect $enable_net
  if {$output eq "QN" && $out ne "NULL"} {
    [$flop findITerm QN] connect $out
  } elseif {$out ne "NULL"} {
    set inner [odb::dbNet_create $block "scan_qn_$swapped"]
    [$flop findITerm QN] connect $inner
    set inverter [odb::dbInst_create $block [$db findMaster "INVx3_ASAP7_75t_$flavour"] "scan_q_$swapped"]
    [$inverter findITerm A] connect $inner
    [$inverter findITerm Y] connect $out
    incr inverted
  }
  incr swapped
}

puts "scan: $swapped flops swapped for scan flops, $inverted of them with an output inverter"
puts "scan: [llength $kept] synchronizer flops kept"
foreach name $kept {
  puts "scan:   $name"
}
if {[llength $others] > 0} {
  error "scan: flops without a scan twin: [lrange $others 0 9]"
}
