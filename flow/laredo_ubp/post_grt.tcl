# Repair on the global route, then antenna repair

# The flow's own repair at global route (SKIP_INCREMENTAL_REPAIR = 1 in
# config.mk) is done here instead, in the same order: repair_design,
# legalize, route the changed nets, repair_timing, legalize, route again.
# The flow's step stops when the incremental route ends with any overflow
# (GRT-0232). In the release run of 1.1 it ended with overflows of one
# track in a few spine cells after the hold repair, where the full route
# before it had none, and the detailed router resolves such overflows on
# the real tracks (the ECO's incremental route is allowed them too). Here
# the incremental routes may end with overflow, and the count is printed.
#
# The setup repair strings chains of rebuffer* cells on side branches, as it
# does after the tree (post_cts.tcl, run T11): they are removed before the
# second incremental route.
source [file join $::env(TOP_FLOW_DIR) .. common rebuffer_chains.tcl]

foreach report {congestion_post_repair_design congestion_post_repair_timing} {
  file delete -force $::env(REPORTS_DIR)/$report.rpt
}
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

puts "Repair setup and hold violations..."
estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
remove_rebuffer_chains
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
foreach report {congestion_post_repair_design congestion_post_repair_timing} {
  set file $::env(REPORTS_DIR)/$report.rpt
  set overflows [expr {[file exists $file] ? [llength [regexp -all -inline {violation type} [read [set f [open $file]]]]] : 0}]
  if {[file exists $file]} { close $f }
  puts "global route: $overflows overflowed cells after [string map {congestion_post_ {}} $report]"
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

source $::env(TOP_FLOW_DIR)/antennas.tcl
