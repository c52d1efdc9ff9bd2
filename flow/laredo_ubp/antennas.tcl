# Chains of repair buffers and antenna repair after global routing

# The flow's setup repair at global route strings chains of rebuffer* cells
# on side branches as it does after the tree (post_cts.tcl): remove them,
# legalize, and route the nets that changed.
source [file join $::env(TOP_FLOW_DIR) .. common rebuffer_chains.tcl]
global_route -start_incremental
if {[remove_rebuffer_chains] > 0} {
  detailed_placement
}
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with a margin of 30% on the ratio, because the detailed route comes
# out longer than the global one.
repair_antennas -iterations 5 -ratio_margin 30
check_placement
check_antennas
