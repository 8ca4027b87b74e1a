# timing repair on the routed tile, from extracted parasitics
# The global route's estimates read setup and hold a few picoseconds better than extraction does, so the last
# misses are repaired here and the nets whose pins changed are routed again.
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/5_2_route_repair.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $spef
}
source $::env(TILE_FLOW_DIR)/stage_report.tcl
stage_report 5_2_route_before_repair

# what each net connects before the repair
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return $pins
}
proc inst_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set pins_before [net_pins $block]
set places_before [inst_places $block]

global_route -start_incremental
repair_timing -setup -setup_margin $::env(TILE_ROUTED_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin $::env(TILE_ROUTED_HOLD_MARGIN) {*}$::env(TILE_HOLD_REPAIR_OPTIONS)
detailed_placement
check_placement

# wires of every net whose pins changed, moved or were resized are taken off, and routed again
set places_after [inst_places $block]
set moved [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $now}]
  if {!$touched} {
    foreach pin $now {
      if {[dict exists $moved [lindex $pin 0]]} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "routed repair: [dict size $moved] cells new, moved or resized, $rerouted nets to route again"
global_route -end_incremental
detailed_route {*}$::all_args
