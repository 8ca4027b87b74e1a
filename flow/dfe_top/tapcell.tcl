source $::env(TOP_FLOW_DIR)/geometry.tcl

cut_rows -endcap_master $::env(TAP_CELL_NAME) -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# no rows in the channels, which hold only SRAMs and wires
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xlo [expr {double([$box xMin]) / $dbu}]
  set xhi [expr {double([$box xMax]) / $dbu}]
  set ylo [expr {double([$box yMin]) / $dbu}]
  if {$ylo < $tile_y || $ylo >= $tile_y + $tile_height} {
    continue
  }
  foreach channel $channels {
    lassign $channel west east
    if {$xlo >= $west - 0.01 && $xhi <= $east + 0.01} {
      odb::dbRow_destroy $row
      incr removed
      break
    }
  }
}
puts "tapcell: removed $removed row pieces from the channels"

tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# taps and end caps that the cut rows left inside a keep-out
set removed 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "tapcell: removed $removed taps from the keep-outs"
