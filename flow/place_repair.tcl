# Setup repair after placement

# Repair setup at the slow corner on the legalized placement and legalize again, because
# legalization alone moved some cells tens of microns and cost 70 ps. Hold waits for the tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
