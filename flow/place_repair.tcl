# Setup repair after placement

# Bar the same cells as the other steps, since the flow's legalization step sets no list
set_dont_use $::env(DONT_USE_CELLS)

# Repair setup at the slow corner on the legalized placement and legalize again, because
# legalization alone moved some cells tens of microns and cost 70 ps. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
