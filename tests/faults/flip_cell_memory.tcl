# Deliberate test bug: a cell memory turned back to face west
# usage: tclsh tests/faults/flip_cell_memory.tcl DEF...

set flip {N FN FN N S FS FS S}
set changed 0
foreach path $argv {
  if {![file isfile $path]} {
    continue
  }
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle

  # Mirror the first cell memory in place, so that its pins face west
  set index [lsearch -regexp $lines {^\s*- \S+ fakeram_256x128 .*\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) (N|FN|S|FS) }]
  if {$index < 0} {
    puts stderr "fault: no placed cell memory in $path"
    exit 2
  }
  set line [lindex $lines $index]
  regexp {\) (N|FN|S|FS) } $line -> orient
  regsub {\) (N|FN|S|FS) } $line ") [dict get $flip $orient] " line
  lset lines $index $line
  set handle [open $path w]
  puts -nonewline $handle [join $lines "\n"]
  close $handle
  puts "fault: $path: [string trim $line]"
  incr changed
}
if {$changed == 0} {
  puts stderr "fault: none of $argv exists"
  exit 2
}
