set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set tile_master [[ord::get_db] findMaster dfe_tile]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set sram_master [[ord::get_db] findMaster fakeram7_256x32]
set sram_width [expr {double([$sram_master getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master getHeight]) / $dbu}]

# Tile origins sit on a 0.432 um grid, common to the sites and the M3 and M5 tracks, so that the tile's own
# pins and rows line up with the top's. Channels are rounded up onto that grid.
set placement_grid 0.432
set south_strip $::env(TOP_SOUTH_STRIP)
set macro_channel $::env(TOP_MACRO_CHANNEL)
set plain_channel $::env(TOP_PLAIN_CHANNEL)
set sram_escape $::env(TOP_SRAM_ESCAPE)

set row_width [expr {8 * $tile_width + 4 * $macro_channel + 3 * $plain_channel}]
set edge [expr {($die_width - $row_width) / 2}]
set tile_y $south_strip
set tile_x {}
set x [expr {floor($edge / $placement_grid) * $placement_grid}]
for {set k 0} {$k < 8} {incr k} {
  lappend tile_x $x
  set channel [expr {$k % 2 == 0 ? $macro_channel : $plain_channel}]
  set x [expr {ceil(($x + $tile_width + $channel) / $placement_grid - 1e-6) * $placement_grid}]
}

# channels between neighbouring tiles: {west east kind}
set channels {}
for {set k 0} {$k < 7} {incr k} {
  set west [expr {[lindex $tile_x $k] + $tile_width}]
  set east [lindex $tile_x [expr {$k + 1}]]
  lappend channels [list $west $east [expr {$k % 2 == 0 ? "macro" : "plain"}]]
}
