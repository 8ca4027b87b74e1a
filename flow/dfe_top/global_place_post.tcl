source $::env(TOP_FLOW_DIR)/strips.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
