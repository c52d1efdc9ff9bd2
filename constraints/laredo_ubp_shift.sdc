# laredo_ubp mode shift

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk hclk}]

# Shift at the functional reset and test values.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# No chain crosses between clk and hclk. The functional crossings keep the
# bound of one core period for their data and lose only the hold check.
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 8.51 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# The resets and pwr_good stay asynchronous, bounded from the pin with no
# hold check.
set_max_delay 8.51 -from [get_ports {rst_n hresetn pwr_good}]
set_false_path -hold -from [get_ports {rst_n hresetn pwr_good}]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# fabric ports and the hclk chain
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[10]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata* irq scan_out[10]}]
set_input_delay {*}$fabric_outside -max 12.0 $fabric_inputs
set_input_delay {*}$fabric_outside -min 0.0 $fabric_inputs
set_output_delay {*}$fabric_outside -max 12.0 $fabric_outputs
set_output_delay {*}$fabric_outside -min 0.0 $fabric_outputs

# core ports and the clk chains
set core_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast pwr_en scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 12.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 12.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
