# repairs on global routes
# The flow's own repair of this stage is skipped, so that its hold repair takes the same options as the
# repairs after the tree and on the routed tile.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper {*}$::env(TILE_HOLD_REPAIR_OPTIONS)
detailed_placement
global_route -end_incremental

# The repairs' incremental routes leave a few edges over capacity, so the whole tile is routed again globally
# once they are done, with room for more rounds than the first route needed.
global_route -congestion_iterations $::env(TILE_ROUTING_ROUNDS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
estimate_parasitics -global_routing

source $::env(TILE_FLOW_DIR)/stage_report.tcl
stage_report 5_1_grt
