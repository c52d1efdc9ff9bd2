# Scan flop replacement

# Replace the flops before the power grid is built, since scan_replace
# fails on IHP once the grid exists. The chains are stitched after placement.
scan_replace
