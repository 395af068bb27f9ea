# Repair after global routing

# Repair slew and load once more after the last hold repair
# Hold repair can put the smallest buffer in front of a memory's fifteen mask pins, and nothing
# repairs slew after it. Routed slews came out up to 4% over the global route's estimate, so the
# repair keeps a 10% margin.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Mend the hold that upsized buffers gave away
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Repair slew again with scan_en released, so that the root of its tree is seen
# The functional constraints hold scan_en by case analysis, and repair then sees no slew on the
# tree. Its leaves and branches are sized where they are built, but the root net runs from the
# pin to every chain's trunk across the die.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[regexp {^scan_enable_(root|trunk_[0-9]+)$} [$net getName]]} {
    $net setDoNotTouch 0
  }
}
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10 -verbose
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt

# Report the state that detailed routing starts from
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
