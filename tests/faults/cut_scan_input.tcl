# Deliberate test bug: one scan flop's scan input cut
# usage: tclsh tests/faults/cut_scan_input.tcl DEF...

set changed 0
foreach path $argv {
  if {![file isfile $path]} {
    continue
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
  incr changed
}
if {$changed == 0} {
  puts stderr "fault: none of $argv exists"
  exit 2
}
