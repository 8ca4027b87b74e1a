# ECO on the routed top: a repeater chain of its own for each output port at the end of a deep buffer tree
#
# The ring reset synchronizer drives the reset of every ring node and ring_out_reset_done. The flow buffers that
# net as one tree, whose deepest branch ends at the port on the east edge, 19 buffers of up to 29 loads each and
# 1,139 ps from ring_clk at FF. A timing view carries only the late clock-to-output, and the early path through
# so long a tree is about 60 ps shorter, which a parent reads as hold slack that the block does not have. The
# port's buffer is fed instead from the tree's root through evenly spaced repeaters, and the tree keeps its
# other loads. Sourced by sram_hold.tcl, whose procs it uses.
set port_repeater $::env(TOP_ECO_PORT_REPEATER)
set port_spacing $::env(TOP_ECO_PORT_SPACING)
set port_depth $::env(TOP_ECO_PORT_DEPTH)
set port_master [[ord::get_db] findMaster $port_repeater]
if {$port_master eq "NULL"} {
  error "output_drivers: no master $port_repeater"
}
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# ports whose buffer sits below more than the allowed number of tree buffers
set deep {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set driver [net_driver [$bterm getNet]]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    continue
  }
  set port_buffer [$driver getInst]
  set load [input_iterm $port_buffer]
  set net [$load getNet]
  set depth 0
  while {1} {
    set source [net_driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      break
    }
    incr depth
    set net [[input_iterm [$source getInst]] getNet]
  }
  if {$depth > $port_depth} {
    utl::report "output_drivers: [$bterm getName] is $depth buffers below the root net [$net getName]"
    lappend deep [list [$bterm getName] $load $net]
  }
}

set port_added 0
if {[llength $deep]} {
  set pins_before [net_pins $block]
  set inst_before [dict create]
  foreach inst [$block getInsts] {
    dict set inst_before [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental

  foreach item $deep {
    lassign $item port load root
    lassign [location [net_driver $root]] x0 y0
    lassign [location $load] x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    set count [expr {max(1, int(ceil($length / $port_spacing)))}]
    set previous $root
    for {set k 0} {$k < $count} {incr k} {
      incr port_added
      set inst [odb::dbInst_create $block $port_master eco_port_driver_$port_added]
      set x [expr {int($x0 + ($x1 - $x0) * double($k) / $count)}]
      set y [expr {int($y0 + ($y1 - $y0) * double($k) / $count)}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $block eco_port_driver_net_$port_added]
      [input_iterm $inst] connect $previous
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      set previous $net
    }
    $load disconnect
    $load connect $previous
    utl::report [format "output_drivers: %s fed from %s through %d repeaters over %.1f um" \
      $port [$root getName] $count $length]
  }

  # only the new cells move
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $inst_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set now [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    if {(![dict exists $pins_before $name] || [dict get $pins_before $name] ne $now) && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  utl::report "output_drivers: $port_added repeaters, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_ports_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
}
utl::report "output_drivers: [llength $deep] ports, $port_added repeaters"
