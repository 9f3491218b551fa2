# Port budgets count from the mean clock arrival at the registers, which only
# the built tree gives: the constraints are read again with the tree in place
# before timing is repaired.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
