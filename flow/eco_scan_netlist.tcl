# Scan netlist for an ECO

# Read the synthesized netlist of the changed RTL
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(MRB_ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]
set db [ord::get_db]
source [file join [file dirname [info script]] eco_chains.tcl]

# Read the start layout's chains: flop names and cells in chain order
set chains {}
set cell_of [dict create]
set handle [open $::env(MRB_ECO_START_CHAINS)]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain} $line]} {
    lappend chains {}
  } elseif {[regexp {^\s+(\S+)\s+(\S+)$} $line -> name master]} {
    lset chains end [concat [lindex $chains end] [list $name]]
    dict set cell_of $name $master
  } else {
    error "scan netlist: unread line in $::env(MRB_ECO_START_CHAINS): $line"
  }
}
close $handle
puts "scan netlist: [dict size $cell_of] flops on [llength $chains] chains in the start layout"

set enable_net [[$block findBTerm scan_en] getNet]

# Give every register the scan cell that the layout has for it
# The synchronizer stages stay plain, as in the scan swap. A register that the layout lacks gets
# its kind's scan twin.
set sync_pattern {[./](stage1|stage2|meta|synced_n)(\[[0-9]+\])*(\$\w+)?$}
set new_flops {}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF} $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[regexp $sync_pattern [string map {\\ {}} $name]]} {
    continue
  }
  if {[dict exists $cell_of $name]} {
    set twin [$db findMaster [dict get $cell_of $name]]
  } elseif {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> edge drive flavour]} {
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_$flavour"]
    lappend new_flops $name
  } else {
    error "scan netlist: new register $name is a $master_name, which has no scan twin"
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set out [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $enable_net
  if {$out ne "NULL"} {
    [$flop findITerm QN] connect $out
  }
  incr swapped
}
puts "scan netlist: $swapped registers made scan flops, [llength $new_flops] of them new"

# Put each new register into the chain after its reference register
# MRB_ECO_REFERENCE holds rules that make the reference's name from the new register's. New
# registers of one reference follow it in the order of their names.
set plain_names [dict create]
foreach name [dict keys $cell_of] {
  dict lappend plain_names [plain_name $name] $name
}
set followers [dict create]
foreach name [lsort -dictionary $new_flops] {
  set reference [reference_name $name $::env(MRB_ECO_REFERENCE)]
  if {$reference eq ""} {
    error "scan netlist: no rule names a reference register for the new register $name"
  }
  if {![dict exists $plain_names $reference] || [llength [dict get $plain_names $reference]] != 1} {
    error "scan netlist: the reference $reference of $name is not one register of the start layout"
  }
  dict lappend followers [lindex [dict get $plain_names $reference] 0] $name
}
dict for {reference members} $followers {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set position [lsearch -exact [lindex $chains $chain] $reference]
    if {$position >= 0} {
      lset chains $chain [linsert [lindex $chains $chain] [expr {$position + 1}] {*}$members]
      puts "scan netlist: $members into chain $chain after $reference"
      break
    }
  }
}

# Remove a net without loads and the repeaters or tie cells behind it
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
    }
    set driver [$net getFirstOutput]
    odb::dbNet_destroy $net
    if {$driver eq "NULL" || ![regexp {^(BUF|TIE)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $inst
  }
}

# Stitch each chain from scan_in to scan_out through the buffers that the layout has at the pins
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set chain 0
set missing 0
foreach members $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $in_net
  }
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $in_net
  [$buffer findITerm Y] connect $net

  foreach name $members {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      puts "scan netlist: $name is gone from the netlist and leaves chain $chain"
      incr missing
      continue
    }
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${chain}_[string map {\\ {} [ _ ] _ . _ $ _} $name]"]
      [$flop findITerm QN] connect $net
    }
  }

  # Replace the constant on scan_out by the chain's end, and remove its buffer or tie cell
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    sweep $old_net
  }
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $out_port connect $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  incr chain
}
puts "scan netlist: [expr {[dict size $cell_of] + [llength $new_flops] - $missing}] flops stitched, $missing gone"

# Write the netlist
write_verilog $::env(MRB_ECO_SCAN_NETLIST)
puts "scan netlist: wrote $::env(MRB_ECO_SCAN_NETLIST)"
