# extracted parasitics on every corner, not only the first
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $::env(RESULTS_DIR)/6_final.spef
}
source $::env(TILE_FLOW_DIR)/stage_report.tcl
stage_report 6_final
