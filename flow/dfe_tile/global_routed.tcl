# The repairs' incremental routes leave a few edges over capacity, so the whole tile is routed again globally
# once they are done, with room for more rounds than the first route needed.
global_route -congestion_iterations $::env(TILE_ROUTING_ROUNDS) \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
estimate_parasitics -global_routing

source $::env(TILE_FLOW_DIR)/stage_report.tcl
stage_report 5_1_grt
