# placed timing at the slow corner, before and after setup repair
puts "placed: before setup repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_top_setup_placed.rpt
report_checks -path_delay max -from [all_registers] -group_path_count 30 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_top_setup_placed_registers.rpt

# Setup alone is repaired here. Hold waits for the clock tree, since the tile's views carry its own insertion delay.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
puts "placed: after setup repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_top_setup.rpt

# the layout as DEF for the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def
