# Floorplan, pin and layer check
set check_name check_floorplan
source [file join [file dirname [info script]] check_lib.tcl]

set def_file [input_file DEF]
set netlist_file [input_file SYNTH_NETLIST]
set config_file [input_file FLOW_CONFIG]
puts "Reading $def_file"
set block [read_layout $def_file]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Measure the outline and core
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um $block [$die dx]]
set die_height [um $block [$die dy]]
set core_width [um $block [$core dx]]
set core_height [um $block [$core dy]]
set core_area [expr {$core_width * $core_height}]
if {$core_area <= 0} {
  cannot_run "the layout has no rows, so no core"
}
info_line outline [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
  $die_width $die_height $core_width $core_height [um $block [$core xMin]] [um $block [$core yMin]]]

# Check the aspect ratio of the outline
# The outline is snapped to the row height and the placement site, and the core margin
# differs between width and height, so 1% of the ratio is allowed.
set aspect [expr {$die_height / $die_width}]
judge {abs($aspect - 1.5) <= 0.015} aspect [format "die height/width %.4f (target 1.5 +/- 0.015), core %.4f" $aspect [expr {$core_height / $core_width}]]

# Sort the placed instances
set macros {}
set tap_area 0.0
set tap_count 0
set std_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    incr tap_count
  } elseif {[$master isCore]} {
    lappend std_cells $inst
  }
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

# Sum the cell area of the synthesized netlist
puts "Reading $netlist_file"
set cell_area 0.0
set cell_count 0
set netlist_macros 0
set unknown {}
dict for {name count} [netlist_cell_counts $netlist_file] {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    lappend unknown $name
    continue
  }
  if {[$master isBlock]} {
    incr netlist_macros $count
    continue
  }
  set area [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  set cell_area [expr {$cell_area + $count * $area}]
  incr cell_count $count
}
if {[llength $unknown] > 0} {
  cannot_run "the synthesized netlist names cells that no kit view has: [lrange $unknown 0 9]"
}
if {$cell_count == 0} {
  cannot_run "no cell was found in $netlist_file"
}

# Check the outline against the one frozen at RTL freeze
# The outline was sized at 56% utilization of the frozen netlist and stays fixed for every
# later netlist, so the outline is judged and the utilization of this netlist is reported.
set frozen_die {170.640 255.960}
set frozen_core {1.080 1.080 168.480 253.800}
set outline [list $die_width $die_height]
set core_box [list [um $block [$core xMin]] [um $block [$core yMin]] $core_width $core_height]
set outline_same [expr {[llength $outline] == 2}]
foreach value [concat $outline $core_box] frozen [concat $frozen_die $frozen_core] {
  if {abs($value - $frozen) > 0.0005} {
    set outline_same 0
  }
}
judge {$outline_same} outline [format "die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f) (frozen: die %s, core %s)" \
  $die_width $die_height $core_width $core_height [lindex $core_box 0] [lindex $core_box 1] $frozen_die $frozen_core]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
info_line utilization [format \
  "%.2f%% (56%% at RTL freeze): %d synthesized cells %.1f um2, %d taps %.1f um2, %d macros %.1f um2, core %.1f um2" \
  $utilization $cell_count $cell_area $tap_count $tap_area [llength $macros] $macro_area $core_area]

# Check the memory count
set kinds [dict create fakeram_256x128 cell fakeregfile_128x64 link fakeregfile_64x64 heads]
set by_kind [dict create cell {} link {} heads {}]
foreach inst $macros {
  set name [[$inst getMaster] getName]
  if {[dict exists $kinds $name]} {
    dict lappend by_kind [dict get $kinds $name] $inst
  }
}
set counts [list [llength [dict get $by_kind cell]] [llength [dict get $by_kind link]] [llength [dict get $by_kind heads]]]
judge {$counts eq {8 8 1} && [llength $macros] == 17 && $netlist_macros == 17} macro_count \
  "cell, link and heads memories placed: [join $counts {, }] (plan 8, 8, 1); [llength $macros] macros in the layout, $netlist_macros in the netlist"

# Check that every macro lies inside the core
set outside {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside "[$inst getName] ([$inst getPlacementStatus])"
  }
}
judge {[llength $macros] > 0 && [llength $outside] == 0} macros_inside "[expr {[llength $macros] - [llength $outside]}] of [llength $macros] placed inside the core [join $outside {; }]"

# Find the side of a macro on which its signal pins lie
proc pin_side {inst} {
  set xs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return none
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  set east 0
  foreach x $xs {
    if {$x > $middle} {
      incr east
    }
  }
  if {$east == [llength $xs]} {
    return east
  } elseif {$east == 0} {
    return west
  }
  return mixed
}

# Check the orientation of each memory
# Cell memories are mirrored so that their pins face east; link and heads memories keep
# their pins on the west edge, facing the cell memory across the bank channel.
set wrong {}
set seen {}
foreach kind {cell link heads} want {east west west} {
  foreach inst [dict get $by_kind $kind] {
    set side [pin_side $inst]
    set orient [$inst getOrient]
    dict lappend seen "$kind $orient pins $side" [$inst getName]
    if {$side ne $want || $orient ni {R0 MY MX R180}} {
      lappend wrong "[$inst getName] $orient pins $side, want $want"
    }
  }
}
set summary {}
dict for {key names} $seen {
  lappend summary "[llength $names] $key"
}
judge {[llength $macros] > 0 && [llength $wrong] == 0} orientation "[join $summary {, }] [join $wrong {; }]"

# Check the bank pairs and bands
# Each cell memory has a link memory to its east, across a channel of about 8 um.
set pairs 0
set widths {}
set bad_pairs {}
set channels {}
foreach cell [dict get $by_kind cell] {
  set cbox [$cell getBBox]
  set best ""
  set best_gap 0
  foreach link [dict get $by_kind link] {
    set lbox [$link getBBox]
    if {[$lbox yMax] <= [$cbox yMin] || [$lbox yMin] >= [$cbox yMax] || [$lbox xMin] < [$cbox xMax]} {
      continue
    }
    set gap [expr {[$lbox xMin] - [$cbox xMax]}]
    if {$best eq "" || $gap < $best_gap} {
      set best $link
      set best_gap $gap
    }
  }
  set gap_um [um $block $best_gap]
  if {$best eq "" || $gap_um > 16.0} {
    lappend bad_pairs "[$cell getName] has no link memory within 16 um to its east"
    continue
  }
  incr pairs
  set lbox [$best getBBox]
  lappend channels [list [$cbox xMax] [$lbox xMin] [expr {max([$cbox yMin], [$lbox yMin])}] [expr {min([$cbox yMax], [$lbox yMax])}]]
  lappend widths [format %.2f $gap_um]
}
set rows [dict create]
foreach cell [dict get $by_kind cell] {
  set box [$cell getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {$middle > [$core yMin] + 2.0 * [$core dy] / 3.0} {
    dict lappend rows north [$cell getName]
  } elseif {$middle < [$core yMin] + [$core dy] / 3.0} {
    dict lappend rows south [$cell getName]
  } else {
    dict lappend rows middle [$cell getName]
  }
}
set north [expr {[dict exists $rows north] ? [llength [dict get $rows north]] : 0}]
set south [expr {[dict exists $rows south] ? [llength [dict get $rows south]] : 0}]
judge {$pairs == 8 && $north == 4 && $south == 4} banks \
  "$pairs bank pairs, channels [expr {$pairs ? [join $widths {, }] : {none}}] um; $north cell memories in the north third, $south in the south third [join $bad_pairs {; }]"

# Find the halo that the flow sets around macros
set settings [read_make_settings $config_file]
set platform_settings [read_make_settings [platform_dir]/config.mk]
proc setting {name} {
  if {[dict exists $::settings $name]} {
    return [list [dict get $::settings $name] $::config_file]
  }
  if {[dict exists $::platform_settings $name]} {
    return [list [dict get $::platform_settings $name] "the platform default"]
  }
  return [list "" "nowhere"]
}
lassign [setting MACRO_ROWS_HALO_X] halo_x halo_x_from
lassign [setting MACRO_ROWS_HALO_Y] halo_y halo_y_from
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  cannot_run "cannot read MACRO_ROWS_HALO_X/Y ('$halo_x', '$halo_y')"
}

# Check the keep-out around each macro
# No row and no cell may start inside the halo; the halo itself must not be zero.
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
set intrusions {}
set nearest ""
foreach inst $macros {
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] - $halo_x_dbu + 1}]
  set xhi [expr {[$box xMax] + $halo_x_dbu - 1}]
  set ylo [expr {[$box yMin] - $halo_y_dbu + 1}]
  set yhi [expr {[$box yMax] + $halo_y_dbu - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMax] > $xlo && [$rbox xMin] < $xhi && [$rbox yMax] > $ylo && [$rbox yMin] < $yhi} {
      lappend intrusions "row [$row getName] at [$inst getName]"
    }
  }
}
set macro_boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend macro_boxes [list [$macro getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst $std_cells {
  set cbox [$inst getBBox]
  set cxlo [$cbox xMin]
  set cylo [$cbox yMin]
  set cxhi [$cbox xMax]
  set cyhi [$cbox yMax]
  foreach entry $macro_boxes {
    lassign $entry macro_name mxlo mylo mxhi myhi
    if {max($mxlo - $cxhi, $cxlo - $mxhi, 0) < $halo_x_dbu && max($mylo - $cyhi, $cylo - $myhi, 0) < $halo_y_dbu} {
      lappend intrusions "[$inst getName] at $macro_name"
    }
  }
}
set halo_text [format "halo %s x %s um (from %s)" $halo_x $halo_y $halo_x_from]
judge {[llength $macros] > 0 && $halo_x > 0 && $halo_y > 0 && [llength $intrusions] == 0} keep_out \
  "$halo_text; [llength $intrusions] rows or cells inside it [lrange $intrusions 0 4]"

# Check the soft blockages at the bank channel mouths
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [$blockage getBBox]
  }
}
set reach [expr {10 * $dbu}]
set open_channels 0
foreach channel $channels {
  lassign $channel xlo xhi ylo yhi
  set covered 0
  foreach box $soft {
    if {[$box xMax] > $xlo && [$box xMin] < $xhi && [$box yMax] >= $ylo - $reach && [$box yMin] <= $yhi + $reach} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr open_channels
  }
}
judge {[llength $channels] > 0 && $open_channels == 0} channel_blockages \
  "[llength $soft] soft placement blockages; [expr {[llength $channels] - $open_channels}] of [llength $channels] bank channels have one at or within 10 um of their ends"

# Classify the block pins by edge
set pin_tolerance [expr {round(0.5 * $dbu)}]
set sides [dict create]
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced $name
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMin] - [$die xMin] <= $pin_tolerance} {
    set side west
  } elseif {[$die xMax] - [$box xMax] <= $pin_tolerance} {
    set side east
  } elseif {[$box yMin] - [$die yMin] <= $pin_tolerance} {
    set side south
  } elseif {[$die yMax] - [$box yMax] <= $pin_tolerance} {
    set side north
  } else {
    set side inside
  }
  dict set sides $name [list $side [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}]]
}
judge {[llength $unplaced] == 0 && [dict size $sides] > 0} pins_placed \
  "[dict size $sides] signal pins placed, [llength $unplaced] not [lrange $unplaced 0 4]"

# Check the pin sides by interface
set rules {
  ingress     {^in_}                                              west
  egress      {^eg[0-7]_}                                         east
  register    {^reg_}                                             south
  scan        {^(scan_|test_mode)}                                south
  clock_reset {^(clk|mgmt_clk|rst_n|mgmt_rst_n)$}                 south
}
set expected_groups 0
foreach {group pattern want} $rules {
  set good 0
  set bad {}
  dict for {name entry} $sides {
    if {![regexp $pattern $name]} {
      continue
    }
    if {[lindex $entry 0] eq $want} {
      incr good
    } else {
      lappend bad "$name [lindex $entry 0]"
    }
  }
  judge {$good > 0 && [llength $bad] == 0} pins_$group "$good on the $want edge, [llength $bad] elsewhere [lrange $bad 0 4]"
}
set strays {}
dict for {name entry} $sides {
  set known 0
  foreach {group pattern want} $rules {
    if {[regexp $pattern $name]} {
      set known 1
    }
  }
  if {!$known} {
    lappend strays $name
  }
}
judge {[llength $strays] == 0} pins_other "[llength $strays] pins of no interface [lrange $strays 0 4]"

# Check the egress pin order from north to south
set east {}
dict for {name entry} $sides {
  if {[regexp {^eg([0-7])_} $name -> port] && [lindex $entry 0] eq "east"} {
    lappend east [list [lindex $entry 1] $port $name]
  }
}
set east [lsort -integer -decreasing -index 0 $east]
set order_breaks {}
set previous 0
foreach entry $east {
  set port [lindex $entry 1]
  if {$port < $previous} {
    lappend order_breaks [lindex $entry 2]
  }
  set previous [expr {max($previous, $port)}]
}
judge {[llength $east] > 0 && [llength $order_breaks] == 0} egress_order \
  "[llength $east] east pins read north to south, port 0 first; [llength $order_breaks] out of port order [lrange $order_breaks 0 4]"

# Check that each credit pin lies within its own port's run of pins
set runs [dict create]
set index 0
foreach entry $east {
  set port [lindex $entry 1]
  if {![regexp {_credit$} [lindex $entry 2]]} {
    if {![dict exists $runs $port]} {
      dict set runs $port [list $index $index]
    } else {
      dict set runs $port [list [lindex [dict get $runs $port] 0] $index]
    }
  }
  incr index
}
set misplaced {}
set index 0
set credits 0
foreach entry $east {
  lassign $entry y port name
  if {[regexp {_credit$} $name]} {
    incr credits
    set next_other ""
    set previous_other ""
    for {set j [expr {$index + 1}]} {$j < [llength $east]} {incr j} {
      if {![regexp {_credit$} [lindex $east $j 2]]} {
        set next_other [lindex $east $j 1]
        break
      }
    }
    for {set j [expr {$index - 1}]} {$j >= 0} {incr j -1} {
      if {![regexp {_credit$} [lindex $east $j 2]]} {
        set previous_other [lindex $east $j 1]
        break
      }
    }
    if {$next_other ne $port && $previous_other ne $port} {
      lappend misplaced $name
    }
  }
  incr index
}
judge {$credits == 8 && [llength $misplaced] == 0} credit_pins "$credits credit pins, [llength $misplaced] not beside their port's pins [join $misplaced {, }]"

# Check the routing layers that the flow sets
lassign [setting MIN_ROUTING_LAYER] min_layer min_from
lassign [setting MAX_ROUTING_LAYER] max_layer max_from
judge {$min_layer eq "M2" && $max_layer eq "M7"} routing_layers \
  "signal layers $min_layer (from $min_from) to $max_layer (from $max_from), plan M2 to M7"

# Collect the x extent of every M7 shape of the block
puts "Reading the M7 shapes of supply nets, pins and macros"
set m7 [$tech findLayer M7]
if {$m7 eq "NULL"} {
  cannot_run "the technology has no layer M7"
}
proc on_m7 {layer} {
  return [expr {$layer ne "NULL" && $layer ne "" && [$layer getName] eq "M7"}]
}
proc via_on_m7 {via} {
  if {$via eq "NULL" || $via eq ""} {
    return 0
  }
  return [expr {[on_m7 [$via getBottomLayer]] || [on_m7 [$via getTopLayer]]}]
}
set spans {}
set special_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set hit [expr {[via_on_m7 [$sbox getTechVia]] || [via_on_m7 [$sbox getBlockVia]]}]
      } else {
        set hit [on_m7 [$sbox getTechLayer]]
      }
      if {$hit} {
        lappend spans [list [$sbox xMin] [$sbox xMax]]
        incr special_shapes
      }
    }
  }
}
set pin_shapes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[on_m7 [$box getTechLayer]]} {
        lappend spans [list [$box xMin] [$box xMax]]
        incr pin_shapes
      }
    }
  }
}
set macro_shapes 0
foreach inst $macros {
  set transform [$inst getTransform]
  set master [$inst getMaster]
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[on_m7 [$box getTechLayer]]} {
      set rect [$box getBox]
      $transform apply $rect
      lappend spans [list [$rect xMin] [$rect xMax]]
      incr macro_shapes
    }
  }
}

# Find the gaps between merged spans across the die
proc free_gaps {spans low high} {
  set gaps {}
  set edge $low
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span xlo xhi
    if {$xlo > $edge} {
      lappend gaps [list $edge $xlo]
    }
    set edge [expr {max($edge, $xhi)}]
  }
  if {$high > $edge} {
    lappend gaps [list $edge $high]
  }
  return $gaps
}
proc widest {gaps} {
  set best {0 0}
  foreach gap $gaps {
    if {[lindex $gap 1] - [lindex $gap 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $gap
    }
  }
  return $best
}
set band_width [expr {[$die dx] / 3.0}]

# Add the M7 wires and vias of routed nets
puts "Reading the wires of routed nets"
set routed 0
set signal_shapes 0
set path_iterator [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  incr routed
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set hit [expr {[via_on_m7 [$shape getTechVia]] || [via_on_m7 [$shape getVia]]}]
      } else {
        set hit [on_m7 [$shape getTechLayer]]
      }
      if {$hit} {
        lappend spans [list [$shape xMin] [$shape xMax]]
        incr signal_shapes
      }
    }
  }
}
set gap [widest [free_gaps $spans [$die xMin] [$die xMax]]]
set gap_width [expr {[lindex $gap 1] - [lindex $gap 0]}]
set pitch [$m7 getPitchX]
if {$pitch <= 0} {
  set pitch [$m7 getPitch]
}
set tracks [expr {$pitch > 0 ? int([$die dx] / $pitch) : 0}]
set free_tracks [expr {$pitch > 0 ? int($gap_width / $pitch) : 0}]
set stage [expr {$routed > 0 ? "routed, $routed nets with wires" : "placed, no net routed"}]
judge {$gap_width >= $band_width} m7_band [format \
  "%s; widest M7-free band x %.3f to %.3f um, %.3f um wide (a third of the die is %.3f um), about %d of %d tracks; shapes: %d supply, %d pin, %d macro, %d signal" \
  $stage [um $block [lindex $gap 0]] [um $block [lindex $gap 1]] [um $block $gap_width] [um $block $band_width] \
  $free_tracks $tracks $special_shapes $pin_shapes $macro_shapes $signal_shapes]

# Check that an M7 routing blockage keeps the router out of the band
# On a placed layout this is what reserves the band; on a routed one it is reported too.
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[on_m7 [$box getTechLayer]] && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
    lappend blocked [list [$box xMin] [$box xMax]]
  }
}
set cover {0 0}
foreach span [lsort -integer -index 0 $blocked] {
  lassign $span xlo xhi
  if {$xlo <= [lindex $cover 1] && [lindex $cover 1] > [lindex $cover 0]} {
    set cover [list [lindex $cover 0] [expr {max([lindex $cover 1], $xhi)}]]
  } elseif {$xhi - $xlo > [lindex $cover 1] - [lindex $cover 0]} {
    set cover $span
  }
}
set cover_width [expr {[lindex $cover 1] - [lindex $cover 0]}]
set inside_gap [expr {[lindex $cover 0] >= [lindex $gap 0] && [lindex $cover 1] <= [lindex $gap 1]}]
set blockage_text [format "M7 blockage over the core height, %.3f um wide at x %.3f um" [um $block $cover_width] [um $block [lindex $cover 0]]]
if {$routed > 0} {
  info_line m7_blockage $blockage_text
} else {
  judge {$cover_width >= $band_width && $inside_gap} m7_blockage $blockage_text
}

finish
