set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set column [expr {[$core dx] / double($dbu) / $::env(TILE_COLUMNS)}]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set top [expr {[$die yMax] / double($dbu)}]
set layer $::env(TILE_PIN_LAYER)
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
set pitch [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set origin [lindex [$grid getGridX] 0]

# twelve slots a column on each edge, snapped to the layer's tracks
set slots_per_column 12
proc slot_x {n slot} {
  upvar 1 core_left core_left column column slots_per_column slots_per_column pitch pitch origin origin dbu dbu
  set x [expr {$core_left + $column * ($n + ($slot + 0.5) / $slots_per_column)}]
  expr {($origin + round(($x * $dbu - $origin) / double($pitch)) * $pitch) / double($dbu)}
}

# samples under their column, soft outputs over it
set free {}
for {set n 0} {$n < $::env(TILE_COLUMNS)} {incr n} {
  for {set bit 0} {$bit < 7} {incr bit} {
    place_pin -pin_name "in_data\[[expr {7 * $n + $bit}]\]" -layer $layer -location [list [slot_x $n [expr {$bit + 2}]] 0] -force_to_die_boundary
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    place_pin -pin_name "out_data\[[expr {8 * $n + $bit}]\]" -layer $layer -location [list [slot_x $n [expr {$bit + 2}]] $top] -force_to_die_boundary
  }
  foreach slot {0 1 9 10 11} {
    lappend free [slot_x $n $slot]
  }
}

# the nearest free south slot to x, taken once
proc take_slot {x} {
  upvar 1 free free
  set best 0
  for {set i 1} {$i < [llength $free]} {incr i} {
    if {abs([lindex $free $i] - $x) < abs([lindex $free $best] - $x)} {
      set best $i
    }
  }
  set chosen [lindex $free $best]
  set free [lreplace $free $best $best]
  return $chosen
}

# each scan chain under its quarter of the width
set quarter [expr {$::env(TILE_COLUMNS) / $::env(TILE_SCAN_CHAINS)}]
for {set chain 0} {$chain < $::env(TILE_SCAN_CHAINS)} {incr chain} {
  set west [slot_x [expr {$chain * $quarter}] 0]
  set east [slot_x [expr {($chain + 1) * $quarter - 1}] 11]
  place_pin -pin_name "scan_in\[$chain\]" -layer $layer -location [list [take_slot $west] 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer $layer -location [list [take_slot $east] 0] -force_to_die_boundary
}

# clock and control at the centre of the south edge
foreach name {core_clk rst_n in_valid cfg_load scan_en} {
  place_pin -pin_name $name -layer $layer -location [list [take_slot $centre] 0] -force_to_die_boundary
}
place_pin -pin_name out_valid -layer $layer -location [list [slot_x [expr {$::env(TILE_COLUMNS) / 2}] 0] $top] -force_to_die_boundary

# configuration, histogram and flag ports spread over the south edge
set spread {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cfg_* $name] && $name ne "cfg_load" || [string match hist_* $name] || [string match stat_* $name]} {
    lappend spread $name
  }
}
set spread [lsort -dictionary $spread]
set count [llength $spread]
set width [expr {$column * $::env(TILE_COLUMNS)}]
for {set i 0} {$i < $count} {incr i} {
  set x [expr {$core_left + $width * ($i + 0.5) / $count}]
  place_pin -pin_name [lindex $spread $i] -layer $layer -location [list [take_slot $x] 0] -force_to_die_boundary
}
