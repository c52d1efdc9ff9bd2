# ubp_part functional mode

set clk_period 8.51
set setup_uncertainty 0.256
source constraints/ubp_part_common.sdc

# Hold the test controls at their functional values, which the top holds
# low outside test.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
