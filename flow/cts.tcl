# Clock tree preparation

set block [ord::get_db_block]

# Take the memories off their clock nets
# The tree builder would give them a tree of their own, which arrives well before the flops'
# and costs hold buffers on every memory input; they join the register tree afterwards.
set ::mrb_memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [$iterm getNet] ne "NULL"} {
      lappend ::mrb_memory_clocks [list $iterm [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "cts: [llength $::mrb_memory_clocks] memory clock pins taken off their nets"

# Estimate clock wires on M5, where the tree is routed, instead of the platform's mean
set_wire_rc -clock -layer M5
