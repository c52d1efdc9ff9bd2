# ubp_part scan shift mode

set clk_period 40.0
set setup_uncertainty 1.2
source constraints/ubp_part_common.sdc

# Hold the test controls as the tester does during shift.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
