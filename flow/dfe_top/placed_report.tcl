# placed timing at the slow corner, before and after setup repair
puts "placed: before setup repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_top_setup_placed.rpt

# Setup alone is repaired here. Hold waits for the clock tree, since the tile's views carry its own insertion delay.
repair_timing -setup -repair_tns 100
detailed_placement
estimate_parasitics -placement
puts "placed: after setup repair"
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_top_setup.rpt

# the layout as DEF for the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def
