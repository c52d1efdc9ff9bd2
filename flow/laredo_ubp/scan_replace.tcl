# Scan flop replacement

# Replace the flops before the power grid is built, since scan_replace
# fails on IHP once the grid exists. The chains are stitched after placement.
scan_replace

# give the flops with an inverter after Q their twin with Q_N
source [file join [file dirname [info script]] .. common flop_qn.tcl]
