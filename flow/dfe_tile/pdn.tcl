add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column [expr {[[$block getCoreArea] dx] / double($dbu) / $::env(TILE_COLUMNS)}]

# rails on every row, supply pins on the top layer of the tile
define_pdn_grid -name tile -voltage_domains CORE -pins $::env(TILE_SUPPLY_LAYER)
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# upright straps every third column boundary, snapped to the M5 tracks
set m5_pitch [expr {0.048 * round(3 * $column / 0.048)}]
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]

# level straps every twenty rows
add_pdn_stripe -grid tile -layer $::env(TILE_SUPPLY_LAYER) -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers [list M5 $::env(TILE_SUPPLY_LAYER)]
