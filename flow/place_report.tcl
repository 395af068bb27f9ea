# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set reports $::env(MRB_REPORTS)
file mkdir $reports

# Return the instances that the placed count covers, without taps and fill
proc placed_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr count
    }
  }
  return $count
}

# Time setup at the slow corner
estimate_parasitics -placement
puts "report: [placed_count] placed instances, [llength [$block getInsts]] with taps"
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup_paths.rpt
report_worst_slack -min -digits 1

# Count the cells that hold repair adds at the fast corner
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
puts "report: [placed_count] placed instances after hold repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Route globally for the congestion map
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion -verbose
write_guides $reports/place.guide
