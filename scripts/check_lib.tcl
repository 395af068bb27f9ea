# Shared steps of the layout checks

set check_items 0
set check_failures {}

proc pass {name detail} {
  incr ::check_items
  puts [format "PASS  %-22s %s" $name $detail]
}

proc fail {name detail} {
  incr ::check_items
  lappend ::check_failures $name
  puts [format "FAIL  %-22s %s" $name $detail]
}

proc judge {condition name detail} {
  if {[uplevel 1 [list expr $condition]]} {
    pass $name $detail
  } else {
    fail $name $detail
  }
}

proc info_line {name detail} {
  puts [format "INFO  %-22s %s" $name $detail]
}

# A check that cannot run fails, with its reason.
proc cannot_run {message} {
  puts "ERROR $message"
  puts "$::check_name: FAIL (cannot run)"
  exit 2
}

proc finish {} {
  set failed [llength $::check_failures]
  if {$::check_items == 0} {
    cannot_run "no item was judged"
  }
  if {$failed > 0} {
    puts "$::check_name: FAIL ($failed of $::check_items items failed: [join [lsort -unique $::check_failures] {, }])"
    exit 1
  }
  puts "$::check_name: PASS ($::check_items items)"
  exit 0
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    cannot_run "$variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path] || [file size $path] == 0} {
    cannot_run "$variable: $path is missing or empty"
  }
  return $path
}

proc platform_dir {} {
  if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
    set dir $::env(PLATFORM_DIR)
  } elseif {[info exists ::env(FLOW_HOME)]} {
    set dir $::env(FLOW_HOME)/platforms/asap7
  } else {
    cannot_run "neither PLATFORM_DIR nor FLOW_HOME is set"
  }
  if {![file isdirectory $dir]} {
    cannot_run "platform folder $dir is missing"
  }
  return $dir
}

# Read the kit's technology, cell and memory views.
proc kit_lefs {} {
  set dir [platform_dir]
  set lefs [list $dir/lef/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    lappend lefs $dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach memory {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64} {
    lappend lefs $dir/lef/$memory.lef
  }
  foreach lef $lefs {
    if {![file isfile $lef]} {
      cannot_run "kit view $lef is missing"
    }
  }
  return $lefs
}

proc read_layout {def} {
  foreach lef [kit_lefs] {
    if {[catch {read_lef $lef} message]} {
      cannot_run "read_lef $lef: $message"
    }
  }
  if {[catch {read_def $def} message]} {
    cannot_run "read_def $def: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || $block eq ""} {
    cannot_run "$def holds no design"
  }
  return $block
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Read make settings (VAR = value, ?=, :=, +=) without expanding references.
proc read_make_settings {path} {
  set settings [dict create]
  set handle [open $path r]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    regsub {#.*$} $line {} line
    if {![regexp {^\s*(?:export\s+|override\s+)*([A-Za-z_][A-Za-z0-9_]*)\s*(\?=|:=|::=|\+=|=)\s*(.*?)\s*$} $line -> name operator value]} {
      continue
    }
    switch -- $operator {
      "?=" {
        if {![dict exists $settings $name]} {
          dict set settings $name $value
        }
      }
      "+=" {
        if {[dict exists $settings $name]} {
          dict set settings $name "[dict get $settings $name] $value"
        } else {
          dict set settings $name $value
        }
      }
      default {
        dict set settings $name $value
      }
    }
  }
  return $settings
}

# Count instances of a flat structural netlist by master name.
proc netlist_cell_counts {path} {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri parameter localparam}
  set counts [dict create]
  set modules 0
  set handle [open $path r]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*module\s} $line]} {
      incr modules
      continue
    }
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*\)\s*)?(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\(} $line -> master instance]} {
      continue
    }
    if {$master in $keywords} {
      continue
    }
    dict incr counts $master
  }
  close $handle
  if {$modules != 1} {
    cannot_run "$path holds $modules modules; a flat netlist of one module is expected"
  }
  return $counts
}
