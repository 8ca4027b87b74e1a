source $::env(TOP_FLOW_DIR)/clock_balance.tcl

# constraints again, with the port budgets now counted from the tree's arrivals
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# The scan enable is static in both modes, and sign-off holds it by case analysis. Its setup would only drive
# repair along its tree, in the flow.
set_false_path -setup -from [get_ports scan_en]

# A view of the placed tile times its pins from its clock pin, without the tree that the routed tile will have,
# so every path across a tile's edge reads about the tile's insertion wrong. The flow leaves them to the routed
# tile's views.
if {!$::clock_tile_view_has_tree} {
  set tiles [get_cells -filter "ref_name == dfe_tile" *]
  set_false_path -to [get_pins -of_objects $tiles -filter "direction == input"]
  set_false_path -through [get_pins -of_objects $tiles -filter "direction == output"]
}

estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

set_dont_use $::env(DONT_USE_CELLS)
# Hold repair on the ports may take the delay cells, which the platform bars only to ease congestion; the
# strips have room for them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 100 {*}$::env(TOP_HOLD_REPAIR_OPTIONS)
detailed_placement
estimate_parasitics -placement

puts "cts: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_top_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/4_top_hold.rpt
