set failures 0
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/fakeram7_256x32.lef
read_lef $::env(TOP_TILE_LEF)
read_def $::env(TOP_DEF)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# targets
set plain_channel_limit 10.0
set macro_channel_least 16.0
set sram_escape_least 5.0
set south_strip_target 14.0
set north_strip_target 8.0
set strip_tolerance 0.5
set top_signal_layer M7
set top_supply_layer M9
set ring_clock ring_clk

# tiles in one row, lane 0 at the west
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
  fail "expected 8 tiles and 8 SRAMs, found [dict size $tiles] and [dict size $srams]"
  exit 1
}
set row_y [[[dict get $tiles 0] getBBox] yMin]
for {set k 0} {$k < 8} {incr k} {
  set tile [dict get $tiles $k]
  if {[$tile getOrient] ne "R0"} {
    fail "tile $k is placed [$tile getOrient], not R0"
  }
  if {[[$tile getBBox] yMin] != $row_y} {
    fail "tile $k stands at y [um [[$tile getBBox] yMin]], off the row at [um $row_y]"
  }
  if {![$tile isFixed]} {
    fail "tile $k is not fixed"
  }
}
set tile_box [[dict get $tiles 0] getBBox]
set tile_bottom [um [$tile_box yMin]]
set tile_top [um [$tile_box yMax]]
puts [format "floorplan: die %.3f x %.3f um, south strip %.3f um, north strip %.3f um" \
  $die_width $die_height $tile_bottom [expr {$die_height - $tile_top}]]
if {abs($tile_bottom - $south_strip_target) > $strip_tolerance} {
  fail [format "south strip is %.3f um, not about %.1f" $tile_bottom $south_strip_target]
}
if {abs($die_height - $tile_top - $north_strip_target) > $strip_tolerance} {
  fail [format "north strip is %.3f um, not about %.1f" [expr {$die_height - $tile_top}] $north_strip_target]
}

# channel widths, SRAM pairs with pins to the west, keep-outs
set channels {}
for {set k 0} {$k < 7} {incr k} {
  set west [um [[[dict get $tiles $k] getBBox] xMax]]
  set east [um [[[dict get $tiles [expr {$k + 1}]] getBBox] xMin]]
  set width [expr {$east - $west}]
  set kind [expr {$k % 2 == 0 ? "macro" : "plain"}]
  lappend channels [list $west $east $kind]
  puts [format "floorplan: %s channel between tiles %d and %d, %.3f um" $kind $k [expr {$k + 1}] $width]
  if {$width <= 0} {
    fail "tiles $k and [expr {$k + 1}] overlap or are out of order"
  } elseif {$kind eq "plain" && $width > $plain_channel_limit} {
    fail [format "plain channel between tiles %d and %d is %.3f um, over the limit of %.1f" $k [expr {$k + 1}] $width $plain_channel_limit]
  } elseif {$kind eq "macro" && $width < $macro_channel_least} {
    fail [format "macro channel between tiles %d and %d is %.3f um, under %.1f" $k [expr {$k + 1}] $width $macro_channel_least]
  }
}
for {set k 0} {$k < 8} {incr k} {
  set sram [dict get $srams $k]
  set box [$sram getBBox]
  lassign [lindex $channels [expr {2 * ($k / 2)}]] west east
  if {[$sram getOrient] ne "R0"} {
    fail "SRAM $k is placed [$sram getOrient], not R0"
  }
  if {[um [$box xMin]] < $west || [um [$box xMax]] > $east} {
    fail "SRAM $k lies outside the macro channel after tile [expr {2 * ($k / 2)}]"
  }
  if {[um [$box yMin]] < $tile_bottom - 0.001} {
    fail [format "SRAM %d reaches down into the south strip, to %.3f um" $k [um [$box yMin]]]
  }
  set escape [expr {[um [$box xMin]] - $west}]
  if {$escape < $sram_escape_least - 0.001} {
    fail [format "SRAM %d leaves an escape gap of %.3f um, under %.1f" $k $escape $sram_escape_least]
  }
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] != [$box xMin]} {
      fail "SRAM $k pin [[$iterm getMTerm] getName] is not on its west edge"
      break
    }
  }
}
set keepouts {}
foreach channel $channels {
  lassign $channel west east kind
  set bottom $tile_bottom
  lappend keepouts [list $west $bottom $east $tile_top]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[um [$area xMin]] <= $west + 0.001 && [um [$area xMax]] >= $east - 0.001 && [um [$area yMin]] <= $bottom + 0.001 && [um [$area yMax]] >= $tile_top - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    fail [format "no placement blockage covers the %s channel at %.3f um" $kind $west]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout xlo ylo xhi yhi
    if {[um [$box xMax]] > $xlo + 0.001 && [um [$box xMin]] < $xhi - 0.001 && [um [$box yMax]] > $ylo + 0.001 && [um [$box yMin]] < $yhi - 0.001} {
      if {[incr intruders] <= 5} {
        fail [format "cell %s stands in the channel keep-out at %.3f um" [$inst getName] $xlo]
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells stand in channel keep-outs"
}

# pin sides
proc pin_side {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  } elseif {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  }
  return inside
}
proc tile_lane_of {x} {
  global tiles
  dict for {lane tile} $tiles {
    set box [$tile getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax]} {
      return $lane
    }
  }
  return -1
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side [pin_side $bterm]
  set x [[$bterm getBBox] xCenter]
  set lane -2
  if {[regexp {^rx_data\[(\d+)\]$} $name -> bit]} {
    lassign [list south [expr {$bit / 336}]] want lane
  } elseif {[regexp {^rx_valid\[(\d+)\]$} $name -> lane]} {
    set want south
  } elseif {[regexp {^fec_data\[(\d+)\]$} $name -> bit]} {
    lassign [list north [expr {$bit / 384}]] want lane
  } elseif {[regexp {^fec_valid\[(\d+)\]$} $name -> lane]} {
    set want north
  } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
    set want south
    if {$chain >= 4} {
      set lane [expr {($chain - 4) / 4}]
    }
  } elseif {[regexp {^(ring_in_|ring_clk|ring_rst_n)} $name]} {
    set want west
  } elseif {[string match ring_out_* $name]} {
    set want east
  } elseif {[string match fec_* $name]} {
    set want north
  } elseif {$name in {core_clk core_rst_n}} {
    set want south
    if {abs([um $x] - $die_width / 2) > 10} {
      fail [format "%s is %.3f um from the centre of the south edge" $name [expr {[um $x] - $die_width / 2}]]
    }
  } else {
    set want south
  }
  if {$side ne $want} {
    if {[incr misplaced] <= 5} {
      fail "pin $name is on the $side edge, not the $want"
    }
  } elseif {$lane >= 0 && [tile_lane_of $x] != $lane} {
    if {[incr misplaced] <= 5} {
      fail "pin $name is not under or over tile $lane"
    }
  }
}
if {$misplaced > 5} {
  fail "[expr {$misplaced - 5}] more pins are off their side or lane"
}

# signal layers up to M7 in the layout and the flow's settings, supply pins on M9
set top_level [[[$block getTech] findLayer $top_signal_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] [[$box getTechLayer] getRoutingLevel]
    }
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {![dict exists $layers $top_supply_layer]} {
      fail "supply pin [$bterm getName] has no shape on $top_supply_layer"
    }
  } elseif {[tcl::mathfunc::max 0 {*}[dict values $layers]] > $top_level} {
    fail "signal pin [$bterm getName] is on [dict keys $layers], above $top_signal_layer"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
set settings [open $::env(TOP_FLOW_CONFIG)]
set text [read $settings]
close $settings
if {![regexp -line {^export MAX_ROUTING_LAYER = (\S+)$} $text -> layer] || $layer ne $top_signal_layer} {
  fail "the flow's MAX_ROUTING_LAYER is not $top_signal_layer"
}
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M7 M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    fail "the supply grid has no straps on $layer"
  }
}

# scan chains, traced through buffers and inverters
proc reach {net} {
  set nets [list $net]
  set found {}
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $nets} {
          lappend nets $output
        }
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list scan $inst]
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list macro "[string map {\\ {}} [$inst getName]]/$pin"]
      }
    }
  }
  return $found
}
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

set registers 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    fail "register [$inst getName] is no scan flop"
  } elseif {[string match SDFH* [[$inst getMaster] getName]]} {
    incr registers
  }
}
set seen {}
for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set ended 0
  while {!$ended} {
    set next [reach $net]
    set flops [lmap item $next { expr {[lindex $item 0] eq "scan" ? [lindex $item 1] : [continue]} }]
    if {[llength $flops] == 1} {
      set last [lindex $flops 0]
      if {[dict exists $seen $last]} {
        fail "chain $chain runs into [$last getName] a second time"
        break
      }
      dict set seen $last $chain
      incr length
      set root [clock_root $last]
      if {($chain == 3) != ($root eq $ring_clock)} {
        fail "chain $chain holds [$last getName], clocked from $root"
      }
      set net [[$last findITerm QN] getNet]
    } elseif {[llength $flops] == 0 && [list port "scan_out\[$chain\]"] in $next} {
      set ended 1
    } else {
      fail "chain $chain forks or breaks after $length registers"
      break
    }
  }
  if {$ended} {
    puts "scan: chain $chain holds $length registers"
    if {$length == 0} {
      fail "chain $chain is empty"
    } elseif {[regexp {\.stage1_q} [$last getName]]} {
      fail "chain $chain ends on the first stage of a synchronizer"
    }
  }
}
if {[dict size $seen] != $registers} {
  fail "[expr {$registers - [dict size $seen]}] of $registers scan flops are in no chain"
}
for {set k 0} {$k < 8} {incr k} {
  set tile [dict get $tiles $k]
  set tile_name [string map {\\ {}} [$tile getName]]
  for {set chain 0} {$chain < 4} {incr chain} {
    set top_chain [expr {4 * $k + 4 + $chain}]
    set net [[$block findBTerm "scan_in\[$top_chain\]"] getNet]
    if {[list macro "$tile_name/scan_in\[$chain\]"] ni [reach $net]} {
      fail "scan_in\[$top_chain\] does not reach tile $k chain $chain"
    }
    set net [[$tile findITerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL" || [list port "scan_out\[$top_chain\]"] ni [reach $net]} {
      fail "tile $k chain $chain does not reach scan_out\[$top_chain\]"
    }
  }
}

if {$failures > 0} {
  puts "top floorplan check: $failures failures"
  exit 1
}
puts "top floorplan check: pass"
