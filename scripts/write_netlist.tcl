# Netlist of a layout for simulation
set check_name write_netlist
source [file join [file dirname [info script]] check_lib.tcl]

set def_file [input_file DEF]
if {![info exists env(NETLIST)] || $env(NETLIST) eq ""} {
  cannot_run "NETLIST is not set"
}
puts "Reading $def_file"
set block [read_layout $def_file]

# Name each input port's net after its port
# The netlist writer joins an output port to a net of another name with an assign, but
# leaves an input port apart from such a net.
set renamed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getName] eq [$bterm getName]} {
    continue
  }
  if {[$block findNet [$bterm getName]] ne "NULL"} {
    cannot_run "input port [$bterm getName] is on net [$net getName], and another net has the port's name"
  }
  $net rename [$bterm getName]
  incr renamed
}
puts "Renamed $renamed input port nets"
write_verilog $env(NETLIST)
puts "Wrote $env(NETLIST)"
