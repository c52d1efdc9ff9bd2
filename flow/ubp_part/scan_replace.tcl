# Scan flop replacement

# Swap every flop for its scan twin here, before the power grid is built,
# because scan_replace crashes on IHP once the grid exists. The chains are
# stitched after the first global placement.
scan_replace

# give the flops with an inverter after Q their twin with Q_N
source [file join [file dirname [info script]] .. common flop_qn.tcl]
