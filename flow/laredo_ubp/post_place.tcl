# After global placement

# Move the clamps to their partition pins and open their nets to repair
# again, then stitch the scan chains by location.
source $::env(TOP_FLOW_DIR)/clamps.tcl
place_clamps 10.0
protect_clamp_nets 0
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl

# share the tie cells among nearby loads
source [file join $::env(TOP_FLOW_DIR) .. common tie_share.tcl]
