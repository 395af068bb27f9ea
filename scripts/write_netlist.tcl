# Netlist of a layout for simulation
set check_name write_netlist
source [file join [file dirname [info script]] check_lib.tcl]

set def_file [input_file DEF]
if {![info exists env(NETLIST)] || $env(NETLIST) eq ""} {
  cannot_run "NETLIST is not set"
}
puts "Reading $def_file"
read_layout $def_file
write_verilog $env(NETLIST)
puts "Wrote $env(NETLIST)"
