# laredo_ubp mode func_off

source constraints/laredo_ubp.sdc

# Hold every clamp closed, as the power sequencer does while the array is
# off, so that no path from a partition into the top is timed. The enable pin
# of each clamp cell is found by the clamp wrapper's name.
set clamp_enables [get_pins -of_objects [get_cells *u_clamp*] -filter "direction == input && name == B"]
set_case_analysis 0 $clamp_enables
