# Repair on the global route, then antenna repair

# The flow's own repair at global route (SKIP_INCREMENTAL_REPAIR = 1 in
# config.mk) is done here instead, in the same order: repair_design,
# legalize, route the changed nets, repair_timing, legalize, route again.
# The flow's step stops when an incremental route ends with any overflow
# (GRT-0232). In the release run of 1.1 it ended with overflows of one
# track in a few spine cells after the hold repair, where the full route
# before it had none. Here the incremental routes may end with overflow
# (GRT-0115), and one full global route of every net, with the flow's
# congestion iterations, follows the repair. That route stops the step if
# it cannot end without overflow, and the detailed route then starts from
# a route that has none (it refuses a congested one).
#
# The setup repair strings chains of rebuffer* cells on side branches, as it
# does after the tree (post_cts.tcl, run T11): they are removed before the
# second incremental route.
source [file join $::env(TOP_FLOW_DIR) .. common rebuffer_chains.tcl]

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion

puts "Repair setup and hold violations..."
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
remove_rebuffer_chains
detailed_placement
global_route -end_incremental -allow_congestion
# one full route of every net, which must end without overflow
global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source $::env(TOP_FLOW_DIR)/antennas.tcl

# The detailed route refuses a route that the router flags as congested:
# stop here instead, at the step that made it.
if {![grt::have_routes]} {
  error "post_grt: the global route is flagged congested after the antenna repair"
}
