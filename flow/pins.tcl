# Pin placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Find the middle band between the two bank bands
set north_bottom $die_height
set south_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$middle > $die_height / 2.0} {
    set north_bottom [expr {min($north_bottom, double([$box yMin]) / $dbu)}]
  } else {
    set south_top [expr {max($south_top, double([$box yMax]) / $dbu)}]
  }
}

# Expand bus names into bits, most significant last
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Spread ports evenly down the west or east edge, first port at the top
proc place_column {names x top bottom} {
  set count [llength $names]
  set step [expr {$count > 1 ? ($top - $bottom) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    set y [expr {$top - $index * $step}]
    place_pin -pin_name $name -layer M4 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

# Place the ingress bus on the west edge beside the middle band
set ingress [list in_valid in_ready in_sop in_eop {*}[bits in_bytes 4] {*}[bits in_bitmap 8] {*}[bits in_data 128]]
place_column $ingress 0.0 [expr {$north_bottom - 2.0}] [expr {$south_top + 2.0}]
puts [format "pins: %d ingress pins on the west edge from y %.1f to %.1f um" [llength $ingress] \
  [expr {$north_bottom - 2.0}] [expr {$south_top + 2.0}]]

# Place the egress ports on the east edge, port 0 northmost, each credit leading its port
# A gap of four pin places separates the ports.
set egress {}
set places 0
for {set port 0} {$port < 8} {incr port} {
  set group [list eg${port}_credit eg${port}_valid eg${port}_sop eg${port}_eop \
    {*}[bits eg${port}_bytes 4] {*}[bits eg${port}_data 128]]
  lappend egress $group
  incr places [expr {[llength $group] + ($port < 7 ? 4 : 0)}]
}
set top [expr {$die_height - 2.0}]
set step [expr {($die_height - 4.0) / ($places - 1)}]
foreach group $egress {
  set bottom [expr {$top - ([llength $group] - 1) * $step}]
  place_column $group $die_width $top $bottom
  set top [expr {$bottom - 5 * $step}]
}
puts [format "pins: %d egress pins on the east edge, %.3f um apart" [expr {$places - 28}] $step]

# Collect the south pins with the places that they aim at
# Each core chain's pins stand under the column of flops that it will be stitched through;
# the register port stands west of the centre, beside the management logic.
set south {}
for {set chain 0} {$chain < 15} {incr chain} {
  set x [expr {($chain + 0.5) * $die_width / 15.0}]
  lappend south [list "scan_in\[$chain\]" [expr {$x - 0.5}]] [list "scan_out\[$chain\]" [expr {$x + 0.5}]]
}
set register [list reg_req reg_write {*}[bits reg_addr 12] {*}[bits reg_wdata 32] \
  reg_ack reg_error {*}[bits reg_rdata 32]]
set register_start [expr {0.30 * $die_width - 0.432 * [llength $register] / 2.0}]
lappend south [list "scan_in\[15\]" [expr {$register_start - 1.0}]] [list "scan_out\[15\]" [expr {$register_start - 0.5}]]
set index 0
foreach name $register {
  lappend south [list $name [expr {$register_start + 0.432 * $index}]]
  incr index
}
lappend south [list mgmt_clk [expr {$register_start + 0.432 * $index + 0.5}]]
lappend south [list mgmt_rst_n [expr {$register_start + 0.432 * $index + 1.0}]]
lappend south [list clk [expr {$die_width / 2.0}]]
lappend south [list rst_n [expr {$die_width / 2.0 + 1.0}]]
lappend south [list scan_en [expr {$die_width / 2.0 + 2.0}]]
lappend south [list test_mode [expr {$die_width / 2.0 + 2.5}]]

# Find the M5 supply straps, which a south pin must not stand under
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {double([$sbox xMin]) / $dbu - 0.1}] [expr {double([$sbox xMax]) / $dbu + 0.1}]]
      }
    }
  }
}
set straps [lsort -unique -real -index 0 $straps]

# Place the south pins in order of their aim, at least 0.432 um apart and clear of the straps
set x 1.0
foreach entry [lsort -real -index 1 $south] {
  lassign $entry name aim
  set x [expr {max($aim, $x)}]
  foreach strap $straps {
    if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
      set x [lindex $strap 1]
    }
  }
  place_pin -pin_name $name -layer M5 -location [list $x 0.0] -force_to_die_boundary
  set x [expr {$x + 0.432}]
}
if {$x > $die_width - 1.0} {
  error "pins: the south pins run past the east corner"
}
puts "pins: [llength $south] pins on the south edge"
