source $::env(TILE_FLOW_DIR)/stage_report.tcl
stage_report 5_1_grt
