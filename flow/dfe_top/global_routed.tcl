# repairs on global routes
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper {*}$::env(TOP_HOLD_REPAIR_OPTIONS)
detailed_placement
global_route -end_incremental
