# ubp_part clock and port budgets

source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive every input from a buffer of the top. Sessions that write the
# partition's timing views set VIEW_SESSION and leave the driver out, since
# write_timing_model would add its delay to every arc.
if {![info exists ::env(VIEW_SESSION)]} {
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.015 [all_outputs]

# Every port is registered on both sides of the boundary, so each side
# takes half of the period.
set outside [at_mean_arrival clk]
set port_budget [expr {0.5 * $clk_period}]

# identity and reset
set_input_delay {*}$outside -max $port_budget [get_ports {rst_n part_id[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n part_id[*]}]

# test
set_input_delay {*}$outside -max $port_budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# broadcast
set_input_delay {*}$outside -max $port_budget [get_ports {bc_valid bc_kind[*] bc_addr[*] bc_data[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {bc_valid bc_kind[*] bc_addr[*] bc_data[*]}]
set_output_delay {*}$outside -max $port_budget [get_ports bc_ready]
set_output_delay {*}$outside -min 0.0 [get_ports bc_ready]

# control and status
set_input_delay {*}$outside -max $port_budget [get_ports ctl_*]
set_input_delay {*}$outside -min 0.0 [get_ports ctl_*]
set_output_delay {*}$outside -max $port_budget [get_ports st_*]
set_output_delay {*}$outside -min 0.0 [get_ports st_*]

# voxel results
set_input_delay {*}$outside -max $port_budget [get_ports vo_tready]
set_input_delay {*}$outside -min 0.0 [get_ports vo_tready]
set_output_delay {*}$outside -max $port_budget [get_ports {vo_tdata[*] vo_tvalid vo_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {vo_tdata[*] vo_tvalid vo_tlast}]

# memory BIST
set bist_inputs [get_ports {bist_en bist_men bist_wen bist_ren bist_addr[*] bist_wdata bist_cmp bist_exp bist_clr}]
set_input_delay {*}$outside -max $port_budget $bist_inputs
set_input_delay {*}$outside -min 0.0 $bist_inputs
set_output_delay {*}$outside -max $port_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]
