# Clock insertion delay and skew at the port registers
set check_name check_port_timing
source [file join [file dirname [info script]] check_lib.tcl]

set def_file [input_file DEF]
set sdc_file [input_file SDC]
set corner [expr {[info exists env(CORNER)] ? $env(CORNER) : "SS"}]
if {$corner ni {SS TT FF}} {
  cannot_run "CORNER must be SS, TT or FF, not $corner"
}
set platform [platform_dir]

# Read the layout and the corner's Liberty
puts "Reading $def_file at corner $corner"
set block [read_layout $def_file]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach lib [list \
    asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] {
    if {![file isfile $lib_dir/$lib]} {
      cannot_run "$lib_dir/$lib is missing"
    }
    read_liberty $lib_dir/$lib
  }
}
foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$memory.lib
}

# Source the constraints as after clock tree synthesis
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  cannot_run "read_sdc $sdc_file: $message"
}
set_propagated_clock [all_clocks]

# Estimate wire parasitics from the placement
# The figures are estimates; sign-off times the extracted layout.
source $platform/setRC.tcl
estimate_parasitics -placement

# Check that each clock has a built tree
# The clock pin must drive only the tree's repeaters, never a register or a clock gate.
foreach clock {clk mgmt_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    cannot_run "clock port $clock is missing"
  }
  set sinks 0
  set direct 0
  foreach iterm [[$port getNet] getITerms] {
    incr sinks
    if {![regexp {^(BUF|INV|CKINV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      incr direct
    }
  }
  judge {$sinks > 0 && $direct == 0} tree_$clock "the $clock pin drives $sinks cell pins, $direct of them not a repeater"
}

# Find the registers on the paths of a group of ports
# Path ends lapse at the next timing query, so their pin names are taken first.
proc port_registers {ports direction} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from $ports -group_path_count 1000000 -endpoint_path_count 64 -unique_paths_to_endpoint]
    set near endpoint
    set far startpoint
  } else {
    set ends [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 8 -unique_paths_to_endpoint]
    set near startpoint
    set far endpoint
  }
  set names {}
  set reached {}
  foreach end $ends {
    lappend names [get_full_name [get_property $end $near]]
    lappend reached [get_full_name [get_property $end $far]]
  }
  set registers [dict create]
  set others 0
  foreach name [lsort -unique $names] {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
      incr others
      continue
    }
    set inst [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] == 0} {
      incr others
      continue
    }
    dict set registers [get_full_name $inst] $clock_pin
  }
  set missing {}
  set reached [lsort -unique $reached]
  foreach port $ports {
    if {[lsearch -exact -sorted $reached [get_full_name $port]] < 0} {
      lappend missing [get_full_name $port]
    }
  }
  return [list $registers $others $missing]
}

# Report the insertion delay and skew by interface
set interfaces {
  ingress_inputs   input  {in_valid in_sop in_eop in_bytes* in_bitmap* in_data*}
  ingress_ready    output {in_ready}
  credit_inputs    input  {eg*_credit}
  egress_outputs   output {eg*_valid eg*_sop eg*_eop eg*_bytes* eg*_data*}
  register_inputs  input  {reg_req reg_write reg_addr* reg_wdata*}
  register_outputs output {reg_ack reg_rdata* reg_error}
}
puts [format "%-18s %-9s %9s %10s %10s %10s %9s" interface clock registers "min ps" "mean ps" "max ps" "skew ps"]
foreach {interface direction patterns} $interfaces {
  set ports [get_ports $patterns]
  lassign [port_registers $ports $direction] registers others missing
  set arrivals [dict create]
  dict for {name clock_pin} $registers {
    set arrival [get_property $clock_pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      cannot_run "no clock arrival at [get_full_name $clock_pin] ('$arrival')"
    }
    set clocks [get_property $clock_pin clocks]
    set clock_name [expr {[llength $clocks] == 1 ? [get_name $clocks] : "[llength $clocks] clocks"}]
    dict lappend arrivals $clock_name $arrival
  }
  if {[dict size $arrivals] == 0} {
    fail $interface "no register found on the paths of [llength $ports] ports"
    continue
  }
  dict for {clock_name values} $arrivals {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "%-18s %-9s %9d %10.1f %10.1f %10.1f %9.1f" $interface $clock_name [llength $values] $low $mean $high [expr {$high - $low}]]
  }
  judge {[dict size $arrivals] == 1} $interface \
    "[llength $ports] ports, [dict size $registers] registers on [dict size $arrivals] clock, $others paths ending elsewhere"
  if {[llength $missing] > 0} {
    info_line $interface "[llength $missing] ports on no timed path to a register: [lrange $missing 0 7]"
  }
}

finish
