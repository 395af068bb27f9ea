# Deliberate test bug: every logic cell in SLVT
# usage: tclsh tests/faults/slvt_everywhere.tcl DEF...

set changed 0
foreach path $argv {
  if {![file isfile $path]} {
    continue
  }
  set handle [open $path r]
  set text [read $handle]
  close $handle

  # Rename the masters of the components, leaving fill, decap and tap cells
  set start [string first "\nCOMPONENTS " $text]
  set end [string first "\nEND COMPONENTS" $text]
  if {$start < 0 || $end < 0} {
    puts stderr "fault: $path has no components"
    exit 2
  }
  set components [string range $text $start $end]
  set count [regsub -all -line {^(\s*- \S+ (?!FILLER|DECAP|TAPCELL)\w+_ASAP7_75t_)(R|L) } $components {\1SL } components]
  set text [string replace $text $start $end $components]
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
  puts "fault: $path: $count cells renamed to SLVT"
  incr changed
}
if {$changed == 0} {
  puts stderr "fault: none of $argv exists"
  exit 2
}
