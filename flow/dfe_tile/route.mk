# routing, then repair on extracted parasitics and a second detailed route of the nets that it touched
export PRE_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/routing_layers.tcl
export TILE_ROUTING_LAYER_ADJUSTMENT = 0.15
export TILE_HORIZONTAL_LAYERS = M2 M4 M6
export TILE_HORIZONTAL_ADJUSTMENT = 0.10
export TILE_ROUTING_ROUNDS = 100
export GLOBAL_ROUTE_ARGS = -congestion_iterations $(TILE_ROUTING_ROUNDS) -congestion_report_iter_step 5 -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TILE_FLOW_DIR)/global_routed.tcl
export POST_DETAIL_ROUTE_TCL = $(TILE_FLOW_DIR)/routed_repair.tcl
export TILE_ROUTED_SETUP_MARGIN = 0
export TILE_ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# the whole tile's check after the routes, and the nets near each fault routed again, before fill
export PRE_FILLCELL_TCL = $(TILE_FLOW_DIR)/route_faults.tcl
export TILE_ROUTED_CHECK_ROUNDS = 3
export TILE_ROUTED_CHECK_MARGIN = 1.0

# final report on extracted parasitics
export POST_FINAL_REPORT_TCL = $(TILE_FLOW_DIR)/final_figures.tcl
