# the floorplan's timing repair runs before any other step bars cells
set_dont_use $::env(DONT_USE_CELLS)

# outline
# The width holds 48 symbol columns. The height holds the netlist, with every flop as its scan twin and
# one endcap at each row end and a tap every 50 um along a row, at the starting utilization.
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [[lindex [$db getLibs] 0] findSite $::env(PLACE_SITE)]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_width [expr {[$tap getWidth] / double($dbu)}]

set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set core_width [expr {$::env(TILE_CORE_SITES) * $site_width}]
set taps [expr {(2 + $core_width / 50) * $tap_width * $row_height}]
set rows [expr {int(round($area / ($::env(TILE_UTILIZATION) * $core_width * $row_height - $taps)))}]
set core_left $::env(TILE_MARGIN_X)
set core_bottom $::env(TILE_MARGIN_Y)
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $rows * $row_height}]
set height [expr {$core_top + $core_bottom}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $::env(TILE_WIDTH) $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_left $core_bottom $core_right $core_top]
utl::report [format "outline: %.1f um2 of cells in %d rows, die %s" $area $rows $::env(DIE_AREA)]
