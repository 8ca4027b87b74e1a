# views of the placed tile
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
write_verilog -remove_cells {TAPCELL*} $::env(RESULTS_DIR)/3_5_place_dp.v

# timing at the slow corner
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_5_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/3_5_hold.rpt
report_tns -digits 1 > $::env(REPORTS_DIR)/3_5_slack.rpt
report_wns -digits 1 >> $::env(REPORTS_DIR)/3_5_slack.rpt
report_worst_slack -max -digits 1 >> $::env(REPORTS_DIR)/3_5_slack.rpt
