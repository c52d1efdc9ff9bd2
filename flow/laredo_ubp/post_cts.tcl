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

# Repair setup, then hold with the flow's margin. The setup repair of run
# T11 strung chains of up to 41 rebuffer* cells on side branches of the
# paths that it repaired, until a branch with 4 ns of slack became the worst
# path (-1.16 ns here, -0.245 ns at sign-off). The chains are removed after
# each of two setup rounds (flow/common/rebuffer_chains.tcl); on T11's
# database that took the worst slack from -1.16 to -0.08 ns.
source [file join $::env(TOP_FLOW_DIR) .. common rebuffer_chains.tcl]
for {set round 1} {$round <= 2} {incr round} {
  repair_timing_helper -setup
  if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
  }
  report_worst_slack -max
}
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
