# port budgets against the built tree
# The constraints are read again once the tree stands, so the port delays count from its mean arrival.
set ::clock_tree_built 1
source $::env(TILE_CONSTRAINTS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup at SS, hold at SS and FF
repair_timing_helper {*}$::env(TILE_HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement

source $::env(TILE_FLOW_DIR)/stage_report.tcl
stage_report 4_cts
