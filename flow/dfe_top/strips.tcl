source $::env(TOP_FLOW_DIR)/geometry.tcl

# the edge of the output port that a register drives, through buffers and inverters
proc strips_port_edge {inst north_bottom} {
  set nets [list [[$inst findITerm QN] getNet]]
  for {set index 0} {$index < [llength $nets] && $index < 8} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      return [expr {[[$bterm getBBox] yMin] >= $north_bottom ? "north" : "south"}]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

# Registers keep to the strip of their unit, the output feeders over the tiles and every other unit under
# them, and a register that drives an output port keeps to its port's strip. Placement can pull a register
# that meets an upper SRAM's pins across to the wrong strip, so such registers are moved back, held there
# while the logic is placed again around them, and then let go.
set south_top [ord::microns_to_dbu [expr {$tile_y - 1.08}]]
set north_bottom [ord::microns_to_dbu [expr {$tile_y + $tile_height + 0.81}]]
set registers {}
set moved 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  lassign [$inst getLocation] x y
  set port_edge [strips_port_edge $inst $north_bottom]
  if {$port_edge eq "north" || ($port_edge eq "" && [regexp {^g_lane\[\d+\]\.u_out_feeder\.} $name])} {
    if {$y < $north_bottom} {
      $inst setLocation $x $north_bottom
      incr moved
    }
  } elseif {[regexp {^(g_lane\[\d+\]\.u_(in_feeder|node|ctrl|hist)|u_reset)\.} $name]} {
    if {$y > $south_top} {
      $inst setLocation $x $south_top
      incr moved
    }
  } else {
    continue
  }
  $inst setPlacementStatus FIRM
  lappend registers $inst
}
puts "strips: $moved registers moved back to the strip of their unit"
if {$moved > 0} {
  global_placement -incremental -density [place_density_with_lb_addon]
}
foreach inst $registers {
  $inst setPlacementStatus PLACED
}
