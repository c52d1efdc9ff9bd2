# laredo_ubp power intent

upf_version 2.1
set_design_top laredo_ubp

# power domains
create_power_domain PD_TOP -include_scope
create_power_domain PD_BP -elements {u_part0 u_part1 u_part2 u_part3}

# supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_BP -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_BP
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_BP -ports VDD_BP
connect_supply_net VSS -ports VSS

# supply sets
create_supply_set SS_TOP -function {power VDD} -function {ground VSS}
create_supply_set SS_BP -function {power VDD_BP} -function {ground VSS}
associate_supply_set SS_TOP -handle PD_TOP.primary
associate_supply_set SS_BP -handle PD_BP.primary

# The board switches VDD_BP, so the block has no switch cell and VDD_BP
# enters as a supply port with an off state.
add_port_state VDD -state {ON 1.20}
add_port_state VDD_BP -state {ON 1.20} -state {OFF off}
add_port_state VSS -state {GND 0.00}
create_pst laredo_ubp_pst -supplies {VDD VDD_BP VSS}
add_pst_state ARRAY_ON -pst laredo_ubp_pst -state {ON ON GND}
add_pst_state ARRAY_OFF -pst laredo_ubp_pst -state {ON OFF GND}

# The kit has no isolation cell. Every partition output passes an ubp_clamp
# (one AND gate) in the top, which forces it to 0 while the power sequencer
# holds clamp_enable low. The strategy names those existing clamps.
set clamps {}
for {set part 0} {$part < 4} {incr part} {
  for {set output 0} {$output < 43} {incr output} {
    lappend clamps [list "g_port\[$part\]/u_port/g_clamp\[$output\]/u_clamp" d]
  }
}
set_isolation ISO_BP \
  -domain PD_BP \
  -applies_to outputs \
  -clamp_value 0 \
  -isolation_supply_set SS_TOP \
  -isolation_signal u_pwrseq/clamp_enable \
  -isolation_sense low \
  -location parent \
  -instance $clamps

# No level shifter: both domains run at the same voltage.
set_level_shifter LS_NONE -domain PD_BP -applies_to both -rule both -no_shift
