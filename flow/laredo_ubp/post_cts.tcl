# Balance and repair after the clock tree

# balance the tree as built, and report it before and after
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_report.tcl
source $::env(TOP_FLOW_DIR)/clock_split.tcl
split_clock_fanout cts

# give the leaves of the tree buf_4
source [file join $::env(TOP_FLOW_DIR) .. common clock_leaves.tcl]
puts "clock tree: [size_clock_leaves sg13g2_buf_8 sg13g2_buf_4] leaf buffers sized to sg13g2_buf_4"
estimate_parasitics -placement
source $::env(TOP_FLOW_DIR)/clock_balance.tcl
source $::env(TOP_FLOW_DIR)/clock_report.tcl

# Port budgets count from the mean clock arrival, which exists only once
# the tree is built and balanced, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair slew and load first. The SRAM capture flops moved to their pins
# before the tree now drive the long nets to the broadcast mux, and their
# outputs reached 0.34 pF against 0.3 pF on the sign-off extraction of run
# T9, since no repair of loads follows the tree otherwise.
repair_design_helper
detailed_placement
estimate_parasitics -placement

# repair setup, then hold with the flow's margin
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
