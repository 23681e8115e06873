# Port budgets against the built tree, then setup and hold repair

# The SDC measures the mean register arrival once the tree exists, so it is read again here.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

estimate_parasitics -placement
report_clock_skew -setup
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
