# Scan flop replacement

# Swap every flop for its scan twin here, before the power grid is built,
# because scan_replace crashes on IHP once the grid exists. The chains are
# stitched after the first global placement.
scan_replace
