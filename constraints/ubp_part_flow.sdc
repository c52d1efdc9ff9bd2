# ubp_part constraints for placement and repair

set clk_period 8.51
set setup_uncertainty 0.256
source constraints/ubp_part_common.sdc

# The test controls are left free here, unlike in the sign-off modes, so
# that placement and repair also see the shift paths at the functional
# period.
