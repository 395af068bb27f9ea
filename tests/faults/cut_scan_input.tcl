# Deliberate test bug: one scan flop's scan input cut
# usage: tclsh tests/faults/cut_scan_input.tcl DEF

set path [lindex $argv 0]
if {![file isfile $path]} {
  puts stderr "fault: $path is missing"
  exit 2
}
set handle [open $path r]
set text [read $handle]
close $handle

# Remove the first scan input connection from the nets
set start [string first "\nNETS " $text]
if {$start < 0 || ![regexp -start $start -indices {\( (\S+) SI \) ?} $text where]} {
  puts stderr "fault: no scan input in the nets of $path"
  exit 2
}
puts "fault: $path: removed '[string range $text {*}$where]'"
set text [string replace $text {*}$where]
set handle [open $path w]
puts -nonewline $handle $text
close $handle
