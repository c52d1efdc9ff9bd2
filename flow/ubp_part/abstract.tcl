# Partition abstract

set corner $::env(VIEW_CORNER)
set results $::env(PART_RESULTS)
set cell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set libs [dict create \
  slow [list $cell_libs/sg13g2_stdcell_slow_1p08V_125C.lib build/flow/lib/${sram}_slow_1p08V_125C.lib] \
  fast [list $cell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib build/flow/lib/${sram}_fast_1p32V_m55C.lib] \
  typ [list $cell_libs/sg13g2_stdcell_typ_1p20V_25C.lib build/flow/lib/${sram}_typ_1p20V_25C.lib]]

# Load one corner only. With several loaded, write_timing_model gives every
# view the slow corner's clock-to-output.
foreach lib [dict get $libs $corner] {
  read_liberty $lib
}
read_db $results/3_place.odb
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Time the model with the test ports free, so that the scan arcs are kept.
# VIEW_SESSION leaves the input driver out of the constraints.
read_sdc constraints/ubp_part_flow.sdc
estimate_parasitics -placement

# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ubp_part_$corner -cell_name ubp_part $results/ubp_part_$corner.lib
puts "abstract: $results/ubp_part_$corner.lib"

# The LEF leaves TopMetal1 open outside the supply straps for the top's
# signals, so obstructions follow the drawn shapes instead of whole layers.
if {$corner eq "slow"} {
  write_abstract_lef $results/ubp_part.lef
  puts "abstract: $results/ubp_part.lef"
}
