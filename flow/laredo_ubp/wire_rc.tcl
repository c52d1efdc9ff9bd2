# Wire parasitics for the top's estimates

# The platform's values with the signal capacitance raised by half. On the
# routed layout of run T6, the placement estimate gave the loaded nets of
# the spine slews 1.4 to 1.5 times below the sign-off extraction (median of
# the nets over 0.8 ns), and a raise of 1.6 overshot to 0.9. Clock wires
# keep the platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl
set wire_scale 1.5
set_layer_rc -layer Metal2 -resistance 2.53519E-03 -capacitance [expr {1.69121E-04 * $wire_scale}]
set_layer_rc -layer Metal3 -resistance 1.54329E-03 -capacitance [expr {1.82832E-04 * $wire_scale}]
set_layer_rc -layer Metal4 -resistance 6.31424E-04 -capacitance [expr {1.66454E-04 * $wire_scale}]
set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance [expr {8.57431E-05 * $wire_scale}]
set_wire_rc -signal -resistance 2.07259E-03 -capacitance [expr {1.73072E-04 * $wire_scale}]
