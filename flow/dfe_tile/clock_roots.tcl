set block [ord::get_db_block]

# root clock gates in the rows above the clock pin, so the gated trees start where the free one does
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_bottom [lindex [[lindex [$block getRows] 0] getOrigin] 1]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gates {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match $::env(TILE_CLOCK_GATES) $name] && [string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  error "no clock gate matches $::env(TILE_CLOCK_GATES)"
}
set row 1
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] [expr {$row_bottom + $row * $row_height}]
  incr row
}
detailed_placement
foreach inst $gates {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::report [format "clock gate %s at (%.2f, %.2f)" [$inst getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# clock wires are estimated as routed on M5, not at the platform's mean
set_wire_rc -clock -layer $::env(TILE_CLOCK_WIRE_LAYER)
