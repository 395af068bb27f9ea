# Deliberate test bug: the layout after clock tree synthesis replaced by the placed one
# usage: tclsh tests/faults/drop_clock_tree.tcl PLACED_DEF DEF...

set placed [lindex $argv 0]
if {![file isfile $placed]} {
  puts stderr "fault: $placed is missing"
  exit 2
}
set changed 0
foreach path [lrange $argv 1 end] {
  if {[file isfile $path]} {
    file copy -force $placed $path
    puts "fault: $path replaced by $placed"
    incr changed
  }
}
if {$changed == 0} {
  puts stderr "fault: none of [lrange $argv 1 end] exists"
  exit 2
}
