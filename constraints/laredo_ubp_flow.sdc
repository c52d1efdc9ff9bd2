# laredo_ubp constraints, mode flow

# The flow times the functional constraints with test_mode and scan_en left
# free, so that placement and repair also see the shift paths (scan data
# into every flop) at the functional period, and repair their hold.
source constraints/laredo_ubp_common.sdc

# The test controls are static in functional operation and held by case
# analysis in every sign-off mode, which times them at the shift period, so
# the flow times no path from them.
set_false_path -from [get_ports {test_mode scan_en}]

# Sign-off extracts about 10% more capacitance than the flow estimates, and
# a weak cell on a long spine net turns that into nearly 1 ns on a path
# (run T6). A tighter transition limit than the kit's 2.5 ns makes the
# repair buffer or size up such nets. The ECO on the routed block leaves it
# out, since a design-wide limit replaces the SRAM inputs' own 0.6 ns
# (run T7), and repairs on the sign-off extraction against each pin's limit.
if {![info exists ::env(ECO_RESULTS)]} {
  set_max_transition 1.2 [current_design]
}
