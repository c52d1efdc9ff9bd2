# laredo_ubp constraints, mode flow

# The flow times the functional constraints with test_mode and scan_en left
# free, so that placement and repair also see the shift paths (scan data
# into every flop) at the functional period, and repair their hold.
source constraints/laredo_ubp_common.sdc

# The test controls are static in functional operation. Case analysis holds
# both constant in func, func_off and shift, so no sign-off mode times them,
# and the flow times no path from them either.
set_false_path -from [get_ports {test_mode scan_en}]
