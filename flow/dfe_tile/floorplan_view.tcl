# the floorplan as the check reads it, before placement adds cells
write_def $::env(RESULTS_DIR)/2_floorplan.def

# the settings that the floorplan check holds the layout to
set out [open $::env(RESULTS_DIR)/2_floorplan.settings w]
foreach name {TILE_WIDTH TILE_MARGIN_X TILE_MARGIN_Y TILE_UTILIZATION TILE_COLUMNS TILE_SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              TILE_PIN_LAYER TILE_SUPPLY_LAYER TILE_SEAM_REGISTERS TILE_SOUTH_REGISTERS TILE_REESTIMATOR_REGISTERS} {
  puts $out [list $name $::env($name)]
}
close $out
