# Scan enable tree

# Build branch and leaf buffers for a list of loads under a trunk net
# A leaf ends after 24 loads, or where the next load lies more than 40 um from the leaf's
# first, and a branch takes up to eight leaves. Returns the branches' mean place.
proc enable_tree {block members trunk_net prefix} {
  set db [ord::get_db]
  set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
  set branch_master [$db findMaster BUFx8_ASAP7_75t_L]
  set leaf_fanout 24
  set branch_fanout 8
  set leaf_span [expr {40 * [$block getDbUnitsPerMicron]}]

  # Cut the loads into leaves
  set chunks {}
  set chunk {}
  foreach inst $members {
    lassign [centre $inst] load_x load_y
    if {[llength $chunk] > 0} {
      if {[llength $chunk] >= $leaf_fanout || abs($load_x - $first_x) + abs($load_y - $first_y) > $leaf_span} {
        lappend chunks $chunk
        set chunk {}
      }
    }
    if {[llength $chunk] == 0} {
      set first_x $load_x
      set first_y $load_y
    }
    lappend chunk $inst
  }
  lappend chunks $chunk

  # Add the leaves and their branches
  set trunk_x 0
  set trunk_y 0
  set branches 0
  for {set first 0} {$first < [llength $chunks]} {incr first $branch_fanout} {
    set branch_name "${prefix}_branch_[incr ::mrb_enable_branches]"
    set branch_net [odb::dbNet_create $block $branch_name]
    set sum_x 0
    set sum_y 0
    set branch_leaves 0
    foreach loads [lrange $chunks $first [expr {$first + $branch_fanout - 1}]] {
      set leaf_name "${prefix}_leaf_[incr ::mrb_enable_leaves]"
      set leaf_net [odb::dbNet_create $block $leaf_name]
      set x 0
      set y 0
      foreach inst $loads {
        [$inst findITerm SE] connect $leaf_net
        lassign [centre $inst] load_x load_y
        incr x $load_x
        incr y $load_y
      }
      set location [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
      add_enable_buffer "${leaf_name}_buffer" $leaf_master $branch_net $leaf_net $location
      incr sum_x [lindex $location 0]
      incr sum_y [lindex $location 1]
      incr branch_leaves
    }
    set location [list [expr {$sum_x / $branch_leaves}] [expr {$sum_y / $branch_leaves}]]
    add_enable_buffer "${branch_name}_buffer" $branch_master $trunk_net $branch_net $location
    incr trunk_x [lindex $location 0]
    incr trunk_y [lindex $location 1]
    incr branches
  }
  return [list [expr {$trunk_x / $branches}] [expr {$trunk_y / $branches}]]
}

# Sort clock gates into columns 20 um wide, west to east and south to north in a column
# Sorted by x alone, a leaf took gates from the whole height of the die, and its wire left the
# gates' test enables at 400 ps of slew.
proc gate_columns {block gates} {
  set column_width [expr {20 * [$block getDbUnitsPerMicron]}]
  set places {}
  foreach inst $gates {
    lassign [centre $inst] x y
    lappend places [list $inst [expr {$x / $column_width}] $y]
  }
  set places [lsort -integer -index 2 $places]
  set places [lsort -integer -index 1 $places]
  return [lmap entry $places {lindex $entry 0}]
}

# Return the centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a buffer at a place, from one net to another. Its name must differ from every net's,
# because a netlist reader rejects a cell and a wire of one name.
proc add_buffer {name master input output location} {
  set buffer [odb::dbInst_create [$input getBlock] $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Add a buffer of the scan enable tree, kept from repair with its net
# With scan_en held by case analysis, repair sees no slew on the tree, and it downsized and
# rebuffered leaves until they ran 190 um.
proc add_enable_buffer {name master input output location} {
  set buffer [add_buffer $name $master $input $output $location]
  $buffer setDoNotTouch 1
  $output setDoNotTouch 1
  return $buffer
}
