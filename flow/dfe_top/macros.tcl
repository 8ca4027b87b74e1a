source $::env(TOP_FLOW_DIR)/geometry.tcl

# lanes by instance path
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_tile$} $name -> lane]} {
    dict set tiles $lane $inst
  } elseif {[regexp {^g_lane\[(\d+)\]\.u_hist\.u_sram\.u_macro$} $name -> lane]} {
    dict set srams $lane $inst
  }
}
if {[dict size $tiles] != 8 || [dict size $srams] != 8} {
  error "expected 8 tiles and 8 SRAMs, found [dict size $tiles] and [dict size $srams]"
}

# tiles in one row, lane 0 at the west
for {set k 0} {$k < 8} {incr k} {
  set inst [dict get $tiles $k]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu [lindex $tile_x $k]] [ord::microns_to_dbu $tile_y]
  $inst setPlacementStatus FIRM
}

# SRAMs stacked in the macro channel after their lane pair, pins facing west across the escape gap. The stack
# starts at the tile row's south edge, beside the tiles, so that the south strip stays whole under the channel.
# An SRAM standing in the strip blocks M1 to M4 across its full height, and the nets of the controllers on either
# side then crowd onto M6 there: the global route overflowed at lanes 4 and 6, where placement had split a
# controller across the SRAM.
set sram_gap 1.056
set sram_bottom [expr {ceil($tile_y / 0.048) * 0.048}]
for {set k 0} {$k < 8} {incr k} {
  set pair [expr {$k / 2}]
  lassign [lindex $channels [expr {2 * $pair}]] west east
  set x [expr {ceil(($west + $sram_escape) / 0.048) * 0.048}]
  set y $sram_bottom
  if {$k % 2 == 1} {
    set y [expr {$sram_bottom + ceil(($sram_height + $sram_gap) / 0.048) * 0.048}]
  }
  set inst [dict get $srams $k]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

# keep-outs over every channel, the full height of the tile row
foreach channel $channels {
  lassign $channel west east kind
  odb::dbBlockage_create $block [ord::microns_to_dbu $west] [ord::microns_to_dbu $tile_y] \
    [ord::microns_to_dbu $east] [ord::microns_to_dbu [expr {$tile_y + $tile_height}]]
}

foreach channel $channels {
  lassign $channel west east kind
  puts [format "floorplan: %s channel %.3f to %.3f um, %.3f um wide" $kind $west $east [expr {$east - $west}]]
}

