# Repair after the clock tree

# Port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# repair setup and hold in the functional constraints
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
