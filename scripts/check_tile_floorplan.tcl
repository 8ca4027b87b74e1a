# openroad -exit scripts/check_tile_floorplan.tcl
# TILE_SETTINGS, TILE_FLOORPLAN_DEF and TILE_PLACED_DEF name the flow's settings and its two layouts.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

set failures 0
proc verdict {ok text} {
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr ::failures
  }
}

set in [open $::env(TILE_SETTINGS)]
set settings [read $in]
close $in
foreach name {TILE_WIDTH TILE_MARGIN_X TILE_MARGIN_Y TILE_UTILIZATION TILE_COLUMNS TILE_SCAN_CHAINS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              TILE_PIN_LAYER TILE_SUPPLY_LAYER TILE_SEAM_REGISTERS TILE_SOUTH_REGISTERS TILE_REESTIMATOR_REGISTERS} {
  if {![dict exists $settings $name]} {
    error "the settings lack $name"
  }
}
set columns [dict get $settings TILE_COLUMNS]
set chains [dict get $settings TILE_SCAN_CHAINS]

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}
proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  return $area
}
proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# starting utilization, on the floorplan
read_def $::env(TILE_FLOORPLAN_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set utilization [expr {[cell_area [$block getInsts]] / ([$core dx] * double([$core dy]))}]
set target [dict get $settings TILE_UTILIZATION]
verdict [expr {abs($utilization - $target) <= 0.01}] \
  [format "starting utilization %.1f%% (target %.0f%%, within 1 point)" [expr {100 * $utilization}] [expr {100 * $target}]]
odb::dbChip_destroy [[ord::get_db] getChip]

# the placed tile
read_def $::env(TILE_PLACED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [$core xMin]
set column [expr {[$core dx] / double($columns)}]

# outline
set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
set width [dict get $settings TILE_WIDTH]
set margin_x [dict get $settings TILE_MARGIN_X]
set margin_y [dict get $settings TILE_MARGIN_Y]
verdict [expr {[lindex $die_box 0] == 0 && [lindex $die_box 1] == 0 && abs([lindex $die_box 2] - $width) < 0.001}] \
  [format "die %.3f x %.3f um, %.0f um wide as set" [lindex $die_box 2] [lindex $die_box 3] $width]
verdict [expr {abs([lindex $core_box 0] - $margin_x) < 0.001 && abs([lindex $core_box 1] - $margin_y) < 0.001 &&
               [lindex $core_box 2] <= $width - $margin_x + 0.054 && abs([lindex $core_box 3] + $margin_y - [lindex $die_box 3]) < 0.001}] \
  "core [join $core_box { }], margins $margin_x and $margin_y um as set"
verdict [expr {abs($column / $dbu - 1.9) <= 0.05}] [format "%d columns of %.4f um (about 1.9 um)" $columns [expr {$column / $dbu}]]
set placed_utilization [expr {[cell_area [$block getInsts]] / ([$core dx] * double([$core dy]))}]
puts [format "note: placed utilization %.1f%%" [expr {100 * $placed_utilization}]]

# keep-outs: the core margins hold no cell, and placement blockages hold no cell
set outside 0
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
verdict [expr {$unplaced == 0}] "every instance placed ($unplaced unplaced)"
verdict [expr {$outside == 0}] "no cell in the core margins ($outside found)"
set blocked 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      incr blocked
    }
  }
}
verdict [expr {$blocked == 0}] "[llength [$block getBlockages]] placement blockages free of cells"

# pin sides and layers
set pin_layer [dict get $settings TILE_PIN_LAYER]
set supply_layer [dict get $settings TILE_SUPPLY_LAYER]
# the tile routes on M1 to M6 and has its supply pins on M6
set top_layer M6
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set quarter [expr {[$core dx] / double($chains)}]
set misplaced {}
set supply_pins 0
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  set type [$bterm getSigType]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {$type eq "POWER" || $type eq "GROUND"} {
        incr supply_pins
        if {$layer ne $supply_layer} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      set edge [expr {$y <= [$die yMin] + $dbu ? "south" : $y >= [$die yMax] - $dbu ? "north" : "side"}]
      set want [expr {[string match out_* $name] ? "north" : "south"}]
      if {$edge ne $want} {
        lappend misplaced "$name on the $edge edge"
      }
      if {$layer ne $pin_layer || [[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend misplaced "$name on $layer"
      }
      set slot ""
      if {[regexp {^in_data\[(\d+)\]$} $name -> bit]} {
        set slot [expr {$bit / 7}]
      } elseif {[regexp {^out_data\[(\d+)\]$} $name -> bit]} {
        set slot [expr {$bit / 8}]
      }
      if {$slot ne "" && int(floor(($x - $core_left) / $column)) != $slot} {
        lappend misplaced "$name outside column $slot"
      }
      if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> way chain] && int(floor(($x - $core_left) / $quarter)) != $chain} {
        lappend misplaced "$name outside quarter $chain"
      }
      if {$name eq "core_clk" && abs($x - $centre) > 2 * $dbu} {
        lappend misplaced "core_clk [format %.2f [expr {($x - $centre) / $dbu}]] um from the centre"
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins: samples under their column, soft outputs over it, the rest south, on $pin_layer ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
verdict [expr {$supply_pins > 0}] "$supply_pins supply pins on $supply_layer"

# routing layers
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
verdict [expr {[dict get $settings MAX_ROUTING_LAYER] eq $top_layer && $supply_layer eq $top_layer}] \
  "routing layers [dict get $settings MIN_ROUTING_LAYER] to [dict get $settings MAX_ROUTING_LAYER], supply pins on $supply_layer ($top_layer the highest)"
verdict [expr {$high_wires == 0}] "no supply wire above $top_layer ($high_wires found)"

# scan chains: from each scan input through buffers and inverters to the flops, and on to the scan output
proc source_of {iterm} {
  driver_of [$iterm getNet]
}
proc driver_of {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [plain_name $bterm]]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return {none {}}
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [list flop $inst]
    }
    set inputs {}
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend inputs $input
      }
    }
    if {[llength $inputs] != 1} {
      return [list cell [plain_name $inst]]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none {}}
}
set flops {}
set enable_faults 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  lappend flops $inst
  lassign [source_of [$inst findITerm SI]] kind from
  if {$kind eq "flop"} {
    set next($from) $inst
  } elseif {$kind eq "port"} {
    set first($from) $inst
  } else {
    set next(broken) $inst
  }
  if {[source_of [$inst findITerm SE]] ne {port scan_en}} {
    incr enable_faults
  }
}
verdict [expr {$enable_faults == 0}] "every scan enable from scan_en ($enable_faults not)"
set lengths {}
set reached 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length 0
  set ends ""
  if {[info exists first(scan_in\[$chain\])]} {
    set inst $first(scan_in\[$chain\])
    while {$length <= [llength $flops]} {
      incr length
      if {![info exists next($inst)]} {
        break
      }
      set inst $next($inst)
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {[driver_of [$port getNet]] eq [list flop $inst]} {
      set ends "scan_out\[$chain\]"
    }
  }
  lappend lengths $length
  incr reached $length
  verdict [expr {$length > 0 && $ends ne ""}] "chain $chain: scan_in\[$chain\] through $length flops to scan_out\[$chain\]"
}
verdict [expr {$reached == [llength $flops] && ![info exists next(broken)]}] \
  "$chains chains hold all [llength $flops] scan flops ($reached reached)"
verdict [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] "chains balanced: $lengths"

# stage of each register: the fewest registers between it and the sample inputs, as the placement counts it
set stage [dict create]
set seen [dict create]
set frontier {}
foreach bterm [$block getBTerms] {
  if {[string match in_data* [$bterm getName]]} {
    lappend frontier [$bterm getNet]
  }
}
set depth 0
while {[llength $frontier]} {
  incr depth
  set ahead {}
  while {[llength $frontier]} {
    set net [lindex $frontier end]
    set frontier [lrange $frontier 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
        continue
      }
      if {[is_flop $inst]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set seen $inst 1
          dict set stage $inst $depth
          lappend ahead [[$inst findITerm QN] getNet]
        }
      } elseif {![string match ICG* [[$inst getMaster] getName]]} {
        dict set seen $inst 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  set frontier [lsearch -all -inline -not -exact $ahead NULL]
}

# registers by column and band
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set in_column 0
set datapath 0
set seam_far 0
set seam_count 0
set south_top 0
set reestimator_rows {}
set core_height [$core dy]
foreach inst $flops {
  set name [plain_name $inst]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
  if {[matches $name [dict get $settings TILE_SEAM_REGISTERS]]} {
    incr seam_count
    if {$x - $core_left > 2 * $column} {
      incr seam_far
    }
  } elseif {[matches $name [dict get $settings TILE_SOUTH_REGISTERS]]} {
    set south_top [expr {max($south_top, $y)}]
  } elseif {[matches $name [dict get $settings TILE_REESTIMATOR_REGISTERS]]} {
    lappend reestimator_rows $y
  } elseif {[regexp {g_symbol\[(\d+)\]} $name -> n]} {
    incr datapath
    if {int(floor(($x - $core_left) / $column)) == $n} {
      incr in_column
    }
    if {[dict exists $stage $inst]} {
      lappend stacked($n) [list $y [dict get $stage $inst]]
    }
  }
}
set occupancy [expr {$datapath ? 100.0 * $in_column / $datapath : 0}]
verdict [expr {$datapath > 0 && $occupancy >= 95.0}] \
  [format "column occupancy %.1f%%: %d of %d datapath registers in their column (limit 95%%)" $occupancy $in_column $datapath]
set inverted 0
foreach n [array names stacked] {
  set highest 0
  foreach entry [lsort -real -index 0 $stacked($n)] {
    if {[lindex $entry 1] < $highest} {
      incr inverted
    }
    set highest [expr {max($highest, [lindex $entry 1])}]
  }
}
verdict [expr {[array size stacked] == $columns && $inverted == 0}] \
  "stages stacked from south to north in every column ($inverted registers below a later stage)"
verdict [expr {$seam_count > 0 && $seam_far == 0}] "seam: $seam_count registers within two columns of the west edge ($seam_far beyond)"
verdict [expr {$south_top > 0 && $south_top <= 0.1 * $core_height}] \
  [format "configuration and sampler band within %.1f um of the south edge of the core" [expr {$south_top / $dbu}]]
if {[llength $reestimator_rows]} {
  set low [tcl::mathfunc::min {*}$reestimator_rows]
  set high [tcl::mathfunc::max {*}$reestimator_rows]
} else {
  set low 0
  set high 0
}
verdict [expr {[llength $reestimator_rows] > 0 && $low >= 0.85 * $core_height && $high < $core_height - 2 * $dbu}] \
  [format "re-estimator band from %.1f to %.1f um, below the output registers" [expr {$low / $dbu}] [expr {$high / $dbu}]]

if {$failures} {
  puts "tile floorplan check: $failures FAILED"
  exit 1
}
puts "tile floorplan check: all passed"
