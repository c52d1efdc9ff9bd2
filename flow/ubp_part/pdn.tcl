# Partition power grid

# supply nets
add_global_connection -net VDD_BP -pin_pattern {^VDD$} -power
add_global_connection -net VDD_BP -pin_pattern {^VDD!$}
add_global_connection -net VDD_BP -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD_BP -ground VSS

# Cell rails on Metal1, fed from TopMetal1 strap pairs that are also the
# partition's supply pins. The rail vias are limited to four columns so that
# a 15 um strap does not block 15 um of Metal2 to Metal5 in every row.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 15.0 -spacing 5.0 -pitch 100.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1} -max_columns 4

# SRAM grid: Metal5 strap pairs across the macros' Metal4 supply pins. A
# 40 um pitch puts a VDD_BP strap over the short VDD! pins of each macro in
# either orientation.
define_pdn_grid -name sram_grid -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 3.0 -spacing 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
