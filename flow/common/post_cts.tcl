# Timing repair after the clock tree

# Read the constraints again so that the port budgets count from the built tree
set ::clock_tree_built 1
source $::env(LEVEL_SDC_FILE)
estimate_parasitics -placement

# Repair setup and hold against the new budgets
repair_timing_helper

# Legalize the repair and connect the new cells
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
