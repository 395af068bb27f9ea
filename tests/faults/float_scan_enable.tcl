# Deliberate test bug: one scan flop's scan enable left floating
# usage: tclsh tests/faults/float_scan_enable.tcl DEF...

set changed 0
foreach path $argv {
  if {![file isfile $path]} {
    continue
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle

  # Find the first scan flop, then remove its enable from the nets
  if {![regexp {\n\s*- (\S+) SDFH\w+ } $text -> flop]} {
    puts stderr "fault: no scan flop in $path"
    exit 2
  }
  set start [string first "\nNETS " $text]
  set pattern "( $flop SE )"
  set at [string first $pattern $text $start]
  if {$start < 0 || $at < 0} {
    puts stderr "fault: no scan enable of $flop in the nets of $path"
    exit 2
  }
  set text [string replace $text $at [expr {$at + [string length $pattern] - 1}]]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "fault: $path: removed '$pattern'"
  incr changed
}
if {$changed == 0} {
  puts stderr "fault: none of $argv exists"
  exit 2
}
